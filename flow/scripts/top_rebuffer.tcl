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
