source flow/scripts/top_ports.tcl
read_db $::env(TOP_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(TOP_DIR)/reports/floorplan.rpt w]

# PARTITION VIEW
set collector [[ord::get_db] findMaster tae_collector]
set p [ord::dbu_to_microns [$collector getWidth]]
set q [ord::dbu_to_microns [$collector getHeight]]
set pin_heights {}
foreach mterm [$collector getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$mterm getMPins] 0] getBBox]
    lappend pin_heights [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set collector_nets [llength $pin_heights]
puts $report "partition p x q          [format %.2f $p] x [format %.2f $q] um, $collector_nets signal pins"

# CHANNEL CAPACITY
# A vertical channel carries its nets on Metal2 and Metal4 (0.48 um), a horizontal
# one on Metal3 and Metal5 (0.42 um). Demand is planned at TOP_TRACK_USE of them.
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set use $::env(TOP_TRACK_USE)
set channel_tracks [expr {2 * int($channel / 0.48)}]
set channel_nets [expr {int(floor($use * $channel_tracks))}]
puts $report "channel                  $channel um, $channel_tracks vertical tracks, $channel_nets nets at $use"

# COLUMN RISE
# u_col1's pins below the top of u_col0 must leave through the channel between
# them. The column stands high enough over u_col0 that the rest face the strip.
# The rise is then rounded up to a whole TopMetal2 strap spacing, so that the
# straps cross u_col0 at the same partition heights as the column's copies, in
# the corridors that the partition's TopMetal2 fill leaves free.
set rise 0.0
if {$collector_nets > $channel_nets} {
    set lowest_free [lindex [lsort -real $pin_heights] $channel_nets]
    set rise [expr {ceil(($q - $lowest_free + 0.42) / 0.42) * 0.42}]
}
set strap_spacing $::env(TM2_STRAP_SPACING)
puts $report "column rise for the pins [format %.2f $rise] um ([expr {$collector_nets - $channel_nets}] pins face the strip)"
set rise [expr {ceil($rise / $strap_spacing - 1e-6) * $strap_spacing}]
puts $report "column rise              [format %.2f $rise] um, a multiple of the [format %.2f $strap_spacing] um strap spacing"

# MARGIN
# u_col0 stands the rise below the column, so the margin under the column is
# at least the rise to keep u_col0 inside the die. West of and above the
# column the margin stays TOP_MARGIN.
set top_margin $margin
set west_margin $margin
if {$rise > $margin} {
    set margin $rise
}
puts $report "margin                   [format %.2f $margin] um under the column, [format %.2f $west_margin] um west of it and [format %.2f $top_margin] um above it"

# GAP ALONG THE COLUMN
# u_col3's interface, the west-edge ports of the upper channel and collector 2's
# samples run down the gap between the column and the notch to the strip.
set upper_ports [llength [group_ports $block [channel_patterns $port_groups $upper_channel]]]
set sample2_ports [llength [group_ports $block {smp2_*}]]
set gap_nets [expr {$collector_nets + $upper_ports + $sample2_ports}]
set gap [expr {ceil($gap_nets / $use / 2.0) * 0.48}]
puts $report "gap w_e for routing      [format %.2f $gap] um for $gap_nets nets ($collector_nets + $upper_ports + $sample2_ports)"

# TOP AREA
# The synthesized cells count at their scan twins' size, and without the
# synthesis buffers, which placement removes.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {$twin ne "NULL" && [$twin findMTerm SCD] ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set macro_area [expr {4.0 * $p * $q}]
foreach name $::env(TOP_SRAMS) {
    set sram [[ord::get_db] findMaster $name]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$sram getWidth]] * [ord::dbu_to_microns [$sram getHeight]]}]
}
puts $report "top cells                [format %.0f $cell_area] um2 with scan, partitions and SRAMs [format %.0f $macro_area] um2"

# OUTLINE
# The notch takes the quarter above half the height and right of half the width.
# w_e is the larger of its routing minimum and the width at which the top's
# cells fill the target share of the free area, which is 3/4 W H less the macros.
set target [expr {$::env(TOP_UTILIZATION_TARGET) / 100.0}]
set half_height [expr {ceil((3 * $q + 2 * $channel + $margin + $top_margin) / 2.0 / 3.78) * 3.78}]
set height [expr {2 * $half_height}]
set filled_gap [expr {($cell_area / $target + $macro_area) / (1.5 * $height) - $p - $west_margin}]
puts $report "gap w_e at [format %.0f [expr {100 * $target}]]%           [format %.2f $filled_gap] um"
if {$filled_gap > $gap} {
    set gap [expr {ceil($filled_gap / 0.48) * 0.48}]
}

# PLACEABLE AREA
# With hard keep-outs the top's cells stand only in the strip, the gap along
# the column and the gap east of u_col0. Their area after placement, the tree
# and repair is the synthesized area times TOP_GROWTH, and it must fill those
# regions to no more than TOP_PLACE_UTIL. With a the strip's height, b the
# gap's height along the notch and c u_col0's top, the placeable area is
#   w_e (2a + b + 2c) + (p + m) a + (m - channel) c, with m the west margin, - SRAMs
if {$::env(TOP_KEEPOUT) in {hard place}} {
    set sram_area [expr {$macro_area - 4.0 * $p * $q}]
    set u0_top [expr {$margin - $rise + $q}]
    set a [expr {$half_height - $u0_top}]
    set b [expr {$height - $half_height}]
    set c $u0_top
    set needed [expr {$cell_area * $::env(TOP_GROWTH) / $::env(TOP_PLACE_UTIL)}]
    set placed_gap [expr {($needed + $sram_area - ($p + $west_margin) * $a - ($west_margin - $channel) * $c) / (2 * $a + $b + 2 * $c)}]
    puts $report "gap w_e placeable        [format %.2f $placed_gap] um for [format %.0f $needed] um2 at [format %.0f [expr {100 * $::env(TOP_PLACE_UTIL)}]]% after x$::env(TOP_GROWTH) growth"
    if {$placed_gap > $gap} {
        set gap [expr {ceil($placed_gap / 0.48) * 0.48}]
    }
}

# OUTLINE LIMIT
# The bounding box W H may not exceed TOP_DIE_AREA um2. Where the placeable
# gap would pass it, the gap is the widest within it, and the placeable
# regions are filled more densely than TOP_PLACE_UTIL.
set half_width_limit [expr {floor($::env(TOP_DIE_AREA) / $height / 2.0 / 0.48) * 0.48}]
set gap_limit [expr {$half_width_limit - $p - $west_margin}]
puts $report "gap w_e within outline   [format %.2f $gap_limit] um for W H <= $::env(TOP_DIE_AREA) um2"
if {$gap > $gap_limit} {
    set gap $gap_limit
}
if {$gap < ceil($gap_nets / $use / 2.0) * 0.48} {
    error "gap w_e of [format %.2f $gap] um is below its routing minimum"
}
if {[info exists needed]} {
    set placeable [expr {$gap * (2 * $a + $b + 2 * $c) + ($p + $west_margin) * $a + ($west_margin - $channel) * $c - $sram_area}]
    puts $report "placeable utilization    [format %.1f [expr {100 * $needed * $::env(TOP_PLACE_UTIL) / $placeable}]]% of [format %.0f $placeable] um2"
}
set half_width [expr {ceil(($p + $west_margin + $gap) / 0.48) * 0.48}]
set width [expr {2 * $half_width}]
puts $report "outline W x H            [format %.2f $width] x [format %.2f $height] um"
puts $report "  W = 2 (p + west margin + w_e) = 2 ([format %.2f $p] + [format %.2f $west_margin] + [format %.2f $gap]), to the site grid"
puts $report "  H = 3 q + 2 x [format %.0f $channel] + margin + top margin = 3 x [format %.2f $q] + [format %.0f [expr {2 * $channel}]] + [format %.2f $margin] + [format %.2f $top_margin], to the row grid"
set free_area [expr {0.75 * $width * $height - $macro_area}]
puts $report "planned utilization      [format %.1f [expr {100 * $cell_area / $free_area}]]% of [format %.0f $free_area] um2"

# GAP EAST OF U_COL0
set event_ports [llength [group_ports $block {evt_*}]]
set east_nets [expr {$collector_nets + $event_ports}]
set east_gap [expr {$width - ($west_margin + $p + $channel + $p)}]
set east_need [expr {ceil($east_nets / $use / 2.0) * 0.48}]
puts $report "gap g                    [format %.2f $east_gap] um, $east_nets nets need [format %.2f $east_need] um"
if {$east_gap < $east_need} {
    error "gap east of u_col0 is [format %.2f $east_gap] um, routing needs [format %.2f $east_need] um"
}

# CORE AND ROWS
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOTCH
# The capture block owns this quarter, so it gets no rows, cells, wires or pins.
# The row whose top edge meets the notch ends at the notch's west edge too:
# its VDD rail lies on that edge, where the TopMetal1 straps stop short of the
# notch's obstruction, and R14's cells east of the SRAMs in that row had no
# supply (608 VDD pins cut off).
set notch [list $half_width $half_height $width $height]
set notch_dbu [lmap value $notch {ord::microns_to_dbu $value}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[[$row getBBox] yMax] < [lindex $notch_dbu 1]} continue
    set site [$row getSite]
    set sites [expr {[lindex $notch_dbu 0] / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region $notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_dbu
}

puts $report "notch                    x >= [format %.2f $half_width], y >= [format %.2f $half_height] um"
close $report
odb::dbDoubleProperty_create $block column_rise $rise
odb::dbDoubleProperty_create $block margin $margin
odb::dbDoubleProperty_create $block west_margin $west_margin
odb::dbDoubleProperty_create $block column_gap $gap
write_db $::env(TOP_OUT)
