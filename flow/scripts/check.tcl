source flow/scripts/load.tcl
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

# CONSTRAINED
utl::teeStringBegin
check_setup -verbose
foreach line [split [utl::teeStringEnd] \n] {
    if {[string match Warning* $line]} {
        lappend failures "check_setup: $line"
    }
}

# MACROS
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    set facing [expr {[$box yMin] > $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $facing} {
        lappend failures "$name is [$inst getOrient], its pins must face the logic band ($facing)"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# LEGAL PLACEMENT
# Cells are only globally placed here, so they are legalized in this session
# alone before the placement check.
if {[catch {detailed_placement} message]} {
    lappend failures "detailed_placement: $message"
} elseif {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# SUPPLIES
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# VERDICT
set report [open $::env(FLOW_REPORT) w]
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
puts [exec cat $::env(FLOW_REPORT)]
if {[llength $failures]} {
    exit 1
}
