set ::clock_tree_built 1
if {[info exists ::env(FLOW_LOAD)]} {
    source $::env(FLOW_LOAD)
} else {
    source flow/scripts/load.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTING LAYERS
# Metal1 carries the cell pins and rails. Metal2 is crowded by pin access and
# is kept lighter in the global route, which shortens detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/scripts/port_diodes.tcl
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
# Blockages grow by GRT_MACRO_EXTENSION gcells round each macro. At the top
# that must stay 0, or the 30 um channels lose all their capacity.
set_macro_extension $::env(GRT_MACRO_EXTENSION)
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_REPORT).congestion -verbose \
    -allow_congestion

# TIMING ON THE GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# REBUFFER CHAINS
# At the top, repair on the global route strings single buffers as the
# earlier stages' did (R27: 16 sg13g2_buf_1 before u_combiner.align_error),
# so with FLOW_REBUFFER_CHAINS set they go here too.
if {[info exists ::env(FLOW_REBUFFER_CHAINS)]} {
    source flow/scripts/top_rebuffer.tcl
    if {[repair_without_chains]} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
    }
}

# Repair at the top can put a buffer over a partition, far from any row, so
# the top sets FLOW_MAX_DISPLACEMENT (um).
if {[info exists ::env(FLOW_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement [list $::env(FLOW_MAX_DISPLACEMENT) $::env(FLOW_MAX_DISPLACEMENT)]
} else {
    detailed_placement
}

# SECOND GLOBAL ROUTE
# The incremental route after repair gave up on congestion that a full route
# clears, and a full route takes seconds here. Either route can leave a few
# gcells over capacity beside an SRAM's pin edge, which the detailed router
# clears, so up to GRT_OVERFLOW_LIMIT of them pass.
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_REPORT).congestion -verbose \
    -allow_congestion

set overflow [exec sh -c "grep -c '^violation' $::env(FLOW_REPORT).congestion || true"]
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    error "$overflow gcells over capacity after global routing"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -global_routing
set report [open $::env(FLOW_REPORT) w]
foreach corner {slow fast} {
    puts $report [format "setup %-5s %8.3f ns, tns %8.3f ns" $corner [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold  %-5s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
puts $report "overflow gcells $overflow"
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 >> $::env(FLOW_REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(FLOW_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_REPORT)
puts [exec head -4 $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
