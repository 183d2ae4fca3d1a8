set ::clock_tree_built 1

# CORNER
# Each session loads one corner, because with several loaded every view takes
# the slow corner's clock-to-output (abstract.tcl).
set corner [lindex $::env(FLOW_CORNERS) 0]
set corners [list $corner]
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
define_corners $corner
read_liberty -corner $corner $::env(TOP_PLATFORM)/lib/sg13g2_stdcell_$cell_view.lib
foreach sram $::env(TOP_SRAMS) {
    read_liberty -corner $corner $::env(TOP_SRAM_DIR)/lib/${sram}_$sram_view.lib
}
read_liberty -corner $corner $::env(COLLECTOR_VIEWS)/tae_collector_$corner.lib

# DATABASE
# FLOW_SDC is the top's SDC without the clock ports' driving cell, which the
# timing model would count into every arc.
read_db $::env(TOP_IN)
read_sdc $::env(FLOW_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
source flow/scripts/rc.tcl
set_routing_layers -signal Metal2-Metal5
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name mocoa_tae_$corner -cell_name mocoa_tae $::env(FLOW_ABSTRACT)/mocoa_tae_$corner.lib

# ANTENNA FIGURES
# write_abstract_lef gives no antenna figures, and the odb API returns a
# model's areas only through output arguments that Tcl cannot take. The
# figures of every cell and macro pin are read from their LEF text instead.
# Each port then gets the gate area of the inputs on its net and the
# diffusion area of the drivers and diodes on it.
proc read_antenna {file figures} {
    set macro ""
    set pin ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
            continue
        }
        if {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
            set key [list $macro $pin $kind]
            if {![dict exists $figures $key] || $area > [dict get $figures $key]} {
                dict set figures $key $area
            }
        }
    }
    close $channel
    return $figures
}

# LEF
# The figures follow each pin's USE line in the written LEF.
if {[info exists ::env(FLOW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)

    set figures {}
    set lefs [list $::env(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $::env(COLLECTOR_VIEWS)/tae_collector.lef]
    foreach sram $::env(TOP_SRAMS) {
        lappend lefs $::env(TOP_SRAM_DIR)/lef/$sram.lef
    }
    foreach lef $lefs {
        set figures [read_antenna $lef $figures]
    }

    set block [ord::get_db_block]
    set pin_lines {}
    set bare {}
    set unknown {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            set key [list [$master getName] [[$iterm getMTerm] getName]]
            if {[dict exists $figures [list {*}$key GATE]]} {
                set gate [expr {$gate + [dict get $figures [list {*}$key GATE]]}]
            }
            if {[dict exists $figures [list {*}$key DIFF]]} {
                set diff [expr {$diff + [dict get $figures [list {*}$key DIFF]]}]
            }
            if {[$master isBlock] && ![dict exists $figures [list {*}$key GATE]] && ![dict exists $figures [list {*}$key DIFF]]} {
                lappend unknown "[$bterm getName] at [[$iterm getInst] getName]/[lindex $key 1]"
            }
        }
        # An unread port, such as the ignored byte offset of paddr, has no gate.
        set lines {}
        if {[llength [[$bterm getNet] getITerms]] == 0} {
            lappend lines "    ANTENNAGATEAREA 0 ;"
        }
        if {$gate > 0} {
            lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        if {$diff > 0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
        if {$lines eq {}} {
            lappend bare [$bterm getName]
        }
        dict set pin_lines [$bterm getName] $lines
    }
    if {[llength $unknown]} {
        puts "ports on a macro pin without antenna figures ([llength $unknown]): [lrange $unknown 0 9]"
    }
    if {[llength $bare]} {
        error "[llength $bare] ports with no antenna figure: [lrange $bare 0 9]"
    }

    set channel [open $::env(FLOW_LEF)]
    set text [split [read -nonewline $channel] "\n"]
    close $channel
    set pin ""
    set written 0
    set channel [open $::env(FLOW_LEF) w]
    foreach line $text {
        puts $channel $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*USE\s+(SIGNAL|CLOCK)} $line] && [dict exists $pin_lines $pin]} {
            foreach figure [dict get $pin_lines $pin] {
                puts $channel $figure
            }
            incr written
            set pin ""
        }
    }
    close $channel
    if {$written != [dict size $pin_lines]} {
        error "antenna figures written on $written of [dict size $pin_lines] pins of $::env(FLOW_LEF)"
    }
    puts "antenna figures on $written pins of $::env(FLOW_LEF)"
}
