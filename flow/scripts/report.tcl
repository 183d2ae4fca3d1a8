source flow/scripts/load.tcl
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_REPORT) w]

# SUMMARY
# Setup at the slow corner and hold at the fast one, with the SDC's derates
# and uncertainty, and ideal clocks.
foreach corner {slow fast} {
    puts $report [format "wns %-5s %8.3f ns" $corner [sta::worst_slack -max -corner $corner]]
    puts $report [format "tns %-5s %8.3f ns" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold %-4s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}

# AREA
set cells 0
set buffers 0
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        incr buffers
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
puts $report [format "cells %d, of them %d buffers and inverters, cell area %.0f um2" $cells $buffers $cell_area]
puts $report [format "utilization %.1f%% of the core less the SRAMs" \
    [expr {100.0 * $cell_area / ($core_area - $sram_area)}]]

# WORST PATHS
# Logic depth counts the cell outputs along each path.
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr depth
        }
    }
    puts $report [format "slack %6.3f ns, depth %2d: %s -> %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 >> $::env(FLOW_REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 >> $::env(FLOW_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_REPORT)
puts [exec head -14 $::env(FLOW_REPORT)]

# PICTURE
# Supply wires are hidden so that the cells, SRAMs and pins show.
if {[info exists ::env(FLOW_IMAGE)]} {
    save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(FLOW_IMAGE)
}
