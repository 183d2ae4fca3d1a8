source flow/scripts/top_load.tcl
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(TOP_DIR)/reports/place_timing.rpt w]

# SUMMARY
# Setup at the slow corner and hold at the fast one, with the SDC's 5% derates
# and ideal clocks.
foreach corner {slow fast} {
    puts $report [format "wns %-5s %8.3f ns" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "tns %-5s %8.3f ns" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold %-4s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}

# CELLS
set cells 0
set buffers 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts $report "cells $cells, of them $buffers buffers and inverters, [format %.0f [expr {$area * [ord::dbu_to_microns 1] ** 2}]] um2"
close $report

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $::env(TOP_DIR)/reports/place_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $::env(TOP_DIR)/reports/place_timing.rpt
