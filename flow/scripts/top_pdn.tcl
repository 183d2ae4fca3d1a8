read_db $::env(TOP_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL2 PHASE
# The straps cross u_col1 at its corridors, q/2 + j spacing from its south
# edge. The channels of the column then lie midway between two straps, one of
# each net. With a strap along a channel's middle instead, the other net's
# TopMetal1 in the channel had nothing to join, and pdngen stopped (PDN-0179).
# pdngen takes the offset to the first strap's centre.
set strap_width $::env(TM2_STRAP_WIDTH)
set strap_spacing $::env(TM2_STRAP_SPACING)
set collector_height [ord::dbu_to_microns [[[$block findInst u_col1] getMaster] getHeight]]
set u_col1_bottom [ord::dbu_to_microns [[[$block findInst u_col1] getBBox] yMin]]
set strap_offset [expr {fmod($u_col1_bottom + $collector_height / 2.0, $strap_spacing)}]
if {$strap_offset < $strap_width / 2.0} {
    set strap_offset [expr {$strap_offset + $strap_spacing}]
}

# CORE GRID
# Metal1 rails and TopMetal1 straps in the strip and the channels, and TopMetal2
# straps across the whole outline. The notch's obstructions cut every layer.
# Metal5 core straps between the rails took the room of the rails' via stacks
# and left rails unconnected (PDN-0179), so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch [expr {2 * $strap_spacing}] \
    -offset [format %.3f $strap_offset]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(TOP_SRAMS) -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# A partition brings its own grid up to TopMetal1 pins, which the TopMetal2
# straps join from above.
define_pdn_grid -name partition -macro -cells tae_collector
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# CORRIDOR CHECK
# Every TopMetal2 strap over a partition must lie on one of its corridors.
set corridor_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tae_collector"} continue
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
                if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
                if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
                set centre [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
                if {[$inst getOrient] eq "MX"} {
                    set local [expr {[ord::dbu_to_microns [$box yMax]] - $centre}]
                } else {
                    set local [expr {$centre - [ord::dbu_to_microns [$box yMin]]}]
                }
                set steps [expr {($local - $collector_height / 2.0) / $strap_spacing}]
                if {abs($steps - round($steps)) * $strap_spacing > 0.05} {
                    error "TopMetal2 strap at y [format %.3f $centre] um crosses [$inst getName] [format %.3f $local] um\
                        from its edge, off its corridors"
                }
                incr corridor_count
            }
        }
    }
}
puts "TopMetal2 straps over partitions, all in corridors: $corridor_count"

# SUPPLY PINS
# TOP_SUPPLY_TAPS TopMetal2 pins per rail feed the grid: three at the west ends
# of the straps level with the column's partitions, and two on the lowest
# straps under u_col1 and u_col0. None may lie within TOP_TAP_KEEPOUT of the notch.
proc strap_near {net y_target x0 x1} {
    set best ""
    set best_distance 1e12
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            if {[$wire getDY] != [ord::microns_to_dbu 12.0] || [$wire xMin] > $x0 || [$wire xMax] < $x1} continue
            set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - $y_target)}]
            if {$distance < $best_distance} {
                set best $wire
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no TopMetal2 strap of [$net getName] spans $x0 to $x1"
    }
    return $best
}

set centres {}
foreach name {u_col1 u_col2 u_col3 u_col0} {
    set box [[$block findInst $name] getBBox]
    dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set keepout [ord::microns_to_dbu $::env(TOP_TAP_KEEPOUT)]
set pin_length [ord::microns_to_dbu 20.0]
set layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # pdngen makes pins of the rails that touch the die edge: only the taps stay.
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    set boxes {}
    foreach name {u_col1 u_col2 u_col3} {
        set strap [strap_near $net [lindex [dict get $centres $name] 1] [$die xMin] [expr {[$die xMin] + $pin_length}]]
        lappend boxes [list [$strap xMin] [$strap yMin] [expr {[$strap xMin] + $pin_length}] [$strap yMax]]
    }
    foreach name {u_col1 u_col0} {
        set x [lindex [dict get $centres $name] 0]
        set strap [strap_near $net 0 [expr {$x - $pin_length / 2}] [expr {$x + $pin_length / 2}]]
        lappend boxes [list [expr {$x - $pin_length / 2}] [$strap yMin] [expr {$x + $pin_length / 2}] [$strap yMax]]
    }
    if {[llength $boxes] != $::env(TOP_SUPPLY_TAPS)} {
        error "[llength $boxes] $net_name pins, expected $::env(TOP_SUPPLY_TAPS)"
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {hypot(max($notch_x - $x1, 0), max($notch_y - $y1, 0)) < $keepout} {
            error "$net_name pin at $box lies within $::env(TOP_TAP_KEEPOUT) um of the notch"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
    }
}

# CONNECTIVITY
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)
