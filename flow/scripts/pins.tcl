source flow/scripts/load.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PIN GROUPS
# Each interface keeps its pins together and in bit order.
set groups {
    {bin_valid bin_index* bin_value* smp_missed}
    {cfg_*}
    {smp_data* smp_valid}
    {clk rst_n test_mode scan_en}
    {ang_* trk_op*}
    {mbist_*}
    {scan_in* scan_out*}
}
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}
set signals [lsort -dictionary $signals]

# EAST EDGE
# Every signal pin sits in one span at the top of the east edge, beside the
# north SRAM row, on the horizontal layers. Neighbouring pins on a layer stand
# PIN_TRACKS tracks apart, so that the top's router reaches each pin from a
# free track beside it.
set die [$block getDieArea]
set top [expr {[$die yMax] / double($micron)}]
set bottom [expr {$top - $::env(PIN_SPAN)}]
set spacing $::env(PIN_TRACKS)
set pins {}
foreach group $groups {
    set members {}
    foreach pattern $group {
        foreach name $signals {
            if {[string match $pattern $name] && $name ni $pins} {
                lappend members $name
                lappend pins $name
            }
        }
    }
    set_io_pin_constraint -pin_names [lreverse $members] -region right:$bottom-$top -group -order
}
if {[llength $pins] != [llength $signals]} {
    error "[expr {[llength $signals] - [llength $pins]}] signal pins match no group"
}
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers {Metal2 Metal4} -corner_avoidance 0 -min_distance $spacing \
    -min_distance_in_tracks

# REPORT
set report [open $::env(FLOW_REPORT) w]
set low $top
set high $bottom
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
        }
    }
}
puts $report [format "%d signal pins on the east edge from %.2f to %.2f um, %d tracks apart on each layer" [llength $pins] \
    $low $high $spacing]
close $report
puts [exec cat $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
