set ::clock_tree_built 1
if {[info exists ::env(FLOW_LOAD)]} {
    source $::env(FLOW_LOAD)
} else {
    source flow/scripts/load.tcl
}
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set base [file rootname $::env(FLOW_OUT)]

# EXTRACTED PARASITICS
# Sign-off extracts with the platform's rules and times the slow corner at
# 1.12 and the fast one at 0.88 times the nominal capacitance, so each corner
# reads its own scaled extraction. On R19's final database this gave
# sign-off's slack to the picosecond. Placement estimates come first and the
# extraction is read over them, so that a net which repair makes or changes
# falls back to an estimate instead of a bare pin load, and buffering works.
estimate_parasitics -placement
foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $base.$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $base.$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Single-strength AOI gates drive some routed nets of 70 to 100 fF with slews
# over 1 ns (R19's failing endpoint had two in a row), and no larger cell has
# their footprint. A tighter transition limit makes repair_design buffer such
# nets next to their driver.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(ECO_MAX_SLEW)]} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set repaired [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}

# LEGALIZE
# Only new and resized cells move, the others being locked meanwhile. Decap
# fills every gap of four sites, so it goes, and the next route's decap step
# fills the gaps again. Repair at the top can put a buffer over a partition,
# far from any row, so the top sets FLOW_MAX_DISPLACEMENT (um).
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[info exists ::env(FLOW_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement [list $::env(FLOW_MAX_DISPLACEMENT) $::env(FLOW_MAX_DISPLACEMENT)]
} else {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# ROUTES
# Routing only the touched nets again left wires that the detailed router
# could not read (DRT-1010 on a port net), and an incremental global route
# from the saved guides left the moved pins outside them, so every signal wire
# goes and the next stage routes the repaired netlist afresh.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
set_macro_extension $::env(GRT_MACRO_EXTENSION)
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_REPORT).congestion -verbose \
    -allow_congestion

# REPORT
# The first two lines are the repair's own figures, on the extraction with
# estimates for the nets it changed; the rest are at global route.
set report [open $::env(FLOW_REPORT) w]
puts $report [format "setup slow %8.3f ns, hold fast %8.3f ns, after repair" {*}$repaired]
puts $report "cells added $added, resized $resized"
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts $report [format "setup %-5s %8.3f ns, tns %8.3f ns" $corner [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold  %-5s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report "overflow gcells [exec sh -c "grep -c '^violation' $::env(FLOW_REPORT).congestion || true"]"
close $report
puts [exec cat $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
