proc small_rebuffer {inst} {
    return [expr {[string match rebuffer* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"}]
}

proc only_sink {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set sinks [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    return [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : ""}]
}

proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![small_rebuffer $inst]} continue
        set next [only_sink [$inst findITerm X]]
        if {$next eq "" || ![small_rebuffer $next]} continue
        set further [only_sink [$next findITerm X]]
        if {$further ne "" && [small_rebuffer $further]} {
            lappend chained [$inst getName] [$next getName]
        }
    }
    set chained [lsort -unique $chained]
    puts "rebuffer chain cells [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

# The chains go, the wires they leave too long get repeaters again, and setup
# is repaired once more without buffering. Returns 1 when chains were found.
proc repair_without_chains {} {
    if {![remove_rebuffer_chains]} {
        return 0
    }
    estimate_parasitics -placement
    repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
    detailed_placement -max_displacement {1000 1000}
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -skip_buffering
    return 1
}
