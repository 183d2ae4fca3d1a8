read_db $::env(TOP_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set half_width [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set half_height [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set margin [[odb::dbDoubleProperty_find $block margin] getValue]
set west_margin [[odb::dbDoubleProperty_find $block west_margin] getValue]
set channel $::env(TOP_CHANNEL)
set rise [[odb::dbDoubleProperty_find $block column_rise] getValue]

# PARTITIONS
# u_col1 at the southwest corner with u_col2 and u_col3 above it, u_col0 east of
# u_col1. The mirrored copies bring their pin groups down to the strip. Each
# copy is snapped so that its pins meet the tracks. A snap that would widen a
# channel past TOP_CHANNEL moves the copy back by one track instead, and one
# that would leave the die moves it in by one track.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tae_collector"} {
        dict set placed [$inst getName] $inst
    }
}
if {[lsort [dict keys $placed]] ne {u_col0 u_col1 u_col2 u_col3}} {
    error "tae_collector instances are [dict keys $placed], expected u_col0 to u_col3"
}
proc place_partition {inst x y orient bound} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] snapped_x snapped_y
    set moved_x [expr {$bound eq "x" && $snapped_x > $x + 0.001 ? $snapped_x - 0.48 : $snapped_x}]
    set moved_y [expr {$bound eq "y" && $snapped_y > $y + 0.001 ? $snapped_y - 0.42 : $snapped_y}]
    set moved_y [expr {$moved_y < 0 ? $moved_y + 0.42 : $moved_y}]
    if {$moved_x != $snapped_x || $moved_y != $snapped_y} {
        $inst setPlacementStatus PLACED
        $inst setLocation [ord::microns_to_dbu $moved_x] [ord::microns_to_dbu $moved_y]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
dict set edges u_col1 [place_partition [dict get $placed u_col1] $west_margin $margin R0 none]
dict set edges u_col2 [place_partition [dict get $placed u_col2] $west_margin [expr {[lindex [dict get $edges u_col1] 3] + $channel}] MX y]
dict set edges u_col3 [place_partition [dict get $placed u_col3] $west_margin [expr {[lindex [dict get $edges u_col2] 3] + $channel}] MX y]
dict set edges u_col0 [place_partition [dict get $placed u_col0] [expr {[lindex [dict get $edges u_col1] 2] + $channel}] [expr {$margin - $rise}] R0 x]

# SRAMS
# Both stand under the notch's south-facing edge with their pins facing down into
# the strip, clear of the sample pins at either end of that edge. The gap
# between them is wider than the TopMetal1 strap pitch (75.6 um), so that the
# rails in it always meet a strap.
set sram_x [expr {$half_width + 150.0}]
set sram_west $sram_x
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        set sram_y [expr {floor(($half_height - 7.56 - $sram_height) / 3.78) * 3.78}]
        place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0
        $inst setPlacementStatus FIRM
        set sram_east [expr {$sram_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        set sram_top [expr {$sram_y + $sram_height}]
        set sram_x [expr {$sram_east + 80.0}]
    }
}

# KEEP-OUTS
# The channels between partitions carry their interfaces and the west-edge
# nets. With TOP_KEEPOUT soft, soft blockages keep the placer's logic out of
# them and repair may still buffer there, and the margins stay open. With it
# hard, the channels and the margins around the column take no cells at all,
# except beside the west-edge pin groups at the channel mouths, so that no top
# net has to cross a partition.
lassign [dict get $edges u_col0] south_left south_bottom - south_top
lassign [dict get $edges u_col1] - first_bottom column_right first_top
lassign [dict get $edges u_col2] - second_bottom - second_top
lassign [dict get $edges u_col3] - third_bottom - third_top
set keepouts [list \
    [list $column_right 0 $south_left $south_top] \
    [list 0 $first_top $column_right $second_bottom] \
    [list 0 $second_top $column_right $third_bottom]]
if {$::env(TOP_KEEPOUT) eq "soft"} {
    create_blockage -region [list $sram_west $sram_top $sram_east $half_height]
    foreach region $keepouts {
        create_blockage -region $region -soft
    }
} else {
    set mouth $::env(TOP_MOUTH)
    set top_edge [expr {2 * $half_height}]
    set lower_mouth [expr {($first_top + $second_bottom) / 2.0}]
    set upper_mouth [expr {($second_top + $third_bottom) / 2.0}]
    set hard [list \
        [list $column_right 0 $south_left $south_top] \
        [list $mouth $first_top $column_right $second_bottom] \
        [list $mouth $second_top $column_right $third_bottom] \
        [list 0 0 $west_margin [expr {$lower_mouth - $mouth}]] \
        [list 0 [expr {$lower_mouth + $mouth}] $west_margin [expr {$upper_mouth - $mouth}]] \
        [list 0 [expr {$upper_mouth + $mouth}] $west_margin $top_edge] \
        [list $west_margin 0 $column_right $first_bottom] \
        [list $south_left 0 [expr {2 * $half_width}] $south_bottom] \
        [list $west_margin $third_top $column_right $top_edge]]
    # The rows between the SRAMs' north edges and the notch would join cells
    # to the strip only across the SRAMs.
    lappend hard [list $sram_west $sram_top $sram_east $half_height]
    foreach region $hard {
        lassign $region x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            create_blockage -region $region
        }
    }
}

# ROW CUTS
# Rows stop 2 um from each SRAM's sides and 3 um from its north and south
# edges. With 2 um, the first row above each SRAM began 2.18 um over its
# edge; that row is mirrored, so its cells' NWell came within 1.79 um of the
# SRAM's NWell at the SRAM's corners, against 1.8 um between NWells of
# different nets (NW.b1, two markers in R19's DRC). At 3 um that row is cut
# over the SRAM.
cut_rows -halo_width_x 2 -halo_width_y 3

# MARGIN UNDER THE COLUMN
# The margin under the column takes no cells, and the column's rise leaves it
# between two TopMetal2 straps, so pdngen would add a strap of its own along
# it, across u_col0's corner and its TopMetal2 fill. Its rows go.
set first_bottom_dbu [ord::microns_to_dbu $first_bottom]
set south_left_dbu [ord::microns_to_dbu $south_left]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $first_bottom_dbu && [$box xMin] < $south_left_dbu} {
        odb::dbRow_destroy $row
    }
}
write_db $::env(TOP_OUT)
