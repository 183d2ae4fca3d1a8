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
# Sign-off times the slow corner at 1.12 and the fast one at 0.88 times the
# nominal capacitance, so each corner reads its own scaled extraction.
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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Repair at the top can put a buffer over a partition, far from any row, so
# the top sets FLOW_MAX_DISPLACEMENT (um).
if {[info exists ::env(FLOW_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement [list $::env(FLOW_MAX_DISPLACEMENT) $::env(FLOW_MAX_DISPLACEMENT)]
} else {
    detailed_placement
}
global_connect

# ROUTES
# Routing only the touched nets again left wires that the detailed router
# could not read (DRT-1010 on a port net), so every signal wire goes and the
# next stage routes the repaired netlist afresh.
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
estimate_parasitics -global_routing
set report [open $::env(FLOW_REPORT) w]
foreach corner {slow fast} {
    puts $report [format "setup %-5s %8.3f ns, tns %8.3f ns" $corner [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold  %-5s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report "overflow gcells [exec sh -c "grep -c '^violation' $::env(FLOW_REPORT).congestion || true"]"
close $report
puts [exec cat $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
