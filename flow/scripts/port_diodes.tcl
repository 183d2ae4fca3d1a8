# BOUNDARY DIODES
# The router's antenna check sees no gate or diode across a port or a hardened
# partition's edge, so a net that crosses one can break the rule in the
# assembled GDS. A diode goes beside every gate that an input port or a
# partition output drives, and beside every partition input pin. SRAM inputs
# get one where the net is long (SRAM INPUTS below).
global diode_block diode_master diode_count
set diode_block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc place_diode {net x y} {
    global diode_block diode_master diode_count
    set inst [odb::dbInst_create $diode_block $diode_master boundary_diode_$diode_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diode_count
}

proc diode_beside_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        place_diode $net [$box xMax] [$box yMin]
    }
}

# INPUT PORTS
foreach bterm [$diode_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    diode_beside_sinks $net
}

# PARTITION EDGES
foreach inst [$diode_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    set inst_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            diode_beside_sinks $net
        } elseif {[$iterm getIoType] eq "INPUT"} {
            # Just outside the partition's edge, level with the pin.
            set box [$iterm getBBox]
            set x [expr {[$box xMin] <= [$inst_box xMin] ? [$inst_box xMin] - 2000 : [$inst_box xMax] + 1000}]
            place_diode $net $x [$box yMin]
        }
    }
}

# SRAM INPUTS
# The SRAMs' views carry each input's gate and inner metal, and the router
# judges each layer's ratio alone; the kit's rules add the layers up to the
# one being etched and count no driver that only a higher metal joins. With
# the inputs' 0.2 um2 gates and about 11 um2 of inner Metal2, some 150 um of
# 0.2 um wire below the joining layer reaches the ratio of 200 (the strict
# antenna check found such inputs at 232.9 and 239.9 in R37). A diode goes
# just outside the SRAM's edge, level with each signal input whose nearest
# driver lies more than 50 um away.
set sram_reach [expr {50 * [$diode_block getDbUnitsPerMicron]}]
set sram_diodes 0
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$diode_block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set inst_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        lassign [centre [$iterm getBBox]] px py
        set nearest 1e12
        foreach other [$net getITerms] {
            if {[$other getIoType] ne "OUTPUT"} continue
            lassign [centre [[$other getInst] getBBox]] x y
            set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
        }
        foreach bterm [$net getBTerms] {
            lassign [centre [$bterm getBBox]] x y
            set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
        }
        if {$nearest <= $sram_reach} continue
        # Outside the edge nearest to the pin; the legaliser below moves it
        # to the closest free site.
        set edges [list [list [expr {$py - [$inst_box yMin]}] $px [expr {[$inst_box yMin] - 4000}]] \
            [list [expr {[$inst_box yMax] - $py}] $px [expr {[$inst_box yMax] + 500}]] \
            [list [expr {$px - [$inst_box xMin]}] [expr {[$inst_box xMin] - 2000}] $py] \
            [list [expr {[$inst_box xMax] - $px}] [expr {[$inst_box xMax] + 1000}] $py]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
        place_diode $net $x $y
        incr sram_diodes
    }
}
puts "SRAM input diodes: $sram_diodes"
puts "boundary diodes: $diode_count"
detailed_placement -max_displacement {500 500}
global_connect
