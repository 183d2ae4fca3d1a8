read_db $::env(BOXES_IN)
set block [ord::get_db_block]
set out [open $::env(BOXES_OUT) w]
set die [$block getDieArea]
puts $out [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
}
close $out
