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

# CORE GRID
# Metal1 rails and TopMetal1 straps in the strip and the channels, and TopMetal2
# straps across the whole outline. The notch's obstructions cut every layer.
# Metal5 core straps between the rails took the room of the rails' via stacks
# and left rails unconnected (PDN-0179), so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 75.6 -offset 10.0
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
