# PIN SPANS
# Prints, for each port group of flow/scripts/top_ports.tcl, the edge and
# layers of its pins and their span along that edge on a routed top, for the
# pin table of the integration notes. Stops on a group without pins, on a pin
# without a shape, and on a signal pin that no group claims.
# Usage: TOP_ODB=... openroad -exit scripts/pin_spans.tcl
source flow/scripts/top_ports.tcl
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}
proc pin_edge {box} {
    set die $::die
    set xl [$box xMin]; set xh [$box xMax]; set yl [$box yMin]; set yh [$box yMax]
    if {$xl == [$die xMin]} { return west }
    if {$xh == [$die xMax]} { return east }
    if {$yl == [$die yMin]} { return south }
    if {$yh == [$die yMax]} { return north }
    # The notch is the quarter with x >= W/2 and y >= H/2.
    set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
    if {$yh == $notch_y && $xl >= $notch_x} { return notch_south }
    if {$xh == $notch_x && $yl >= $notch_y} { return notch_west }
    return inside
}
set claimed {}
# The sample groups are split by collector.
set rows {}
foreach {group spec} $port_groups {
    if {[string match samples* $group]} {
        foreach pattern [lindex $spec 1] {
            lappend rows [string trimright $pattern _*] [list $pattern]
        }
    } else {
        lappend rows $group [lindex $spec 1]
    }
}
foreach {group patterns} $rows {
    set names [group_ports $block $patterns]
    if {![llength $names]} {
        error "group $group has no pins"
    }
    set edges {}; set layers {}
    set lo 1e18; set hi -1e18
    foreach name $names {
        lappend claimed $name
        set bterm [$block findBTerm $name]
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                lappend layers [[$box getTechLayer] getName]
                set edge [pin_edge $box]
                lappend edges $edge
                if {$edge in {west east notch_west inside}} {
                    set lo [expr {min($lo, [$box yMin])}]; set hi [expr {max($hi, [$box yMax])}]
                } else {
                    set lo [expr {min($lo, [$box xMin])}]; set hi [expr {max($hi, [$box xMax])}]
                }
            }
        }
        if {!$shapes} {
            error "pin $name has no shape"
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || $edges eq "inside"} {
        error "group $group stands on edges: $edges"
    }
    set axis [expr {[lindex $edges 0] in {west east notch_west inside} ? "y" : "x"}]
    puts [format "%-10s %4d pins  edge %-12s layers %-14s %s %s to %s um" $group [llength $names] \
        [join $edges ,] [join [lsort -unique $layers] ,] $axis [um $lo] [um $hi]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $claimed} {
        error "pin [$bterm getName] is in no group"
    }
}
foreach name {clk pclk tck} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    puts [format "clock %-5s %s at x %s, y %s um" $name [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
