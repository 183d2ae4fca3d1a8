# BOUNDARY DIODES
# The router's antenna check sees no gate or diode across a port or a hardened
# partition's edge, so a net that crosses one can break the rule in the
# assembled GDS. A diode goes beside every gate that an input port or a
# partition output drives, and beside every partition input pin. The SRAMs'
# views carry their own antenna figures and are left alone.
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
puts "boundary diodes: $diode_count"
detailed_placement -max_displacement {500 500}
global_connect
