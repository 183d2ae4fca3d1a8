source flow/scripts/top_ports.tcl
set failures 0

proc fail {item detail} {
    global failures
    puts "FAIL $item: $detail"
    incr failures
}

proc note {item detail} {
    puts "ok   $item: $detail"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc open_block {path} {
    if {![file exists $path]} {
        return ""
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set ::dbu [[$db getTech] getDbUnitsPerMicron]
    return [[$db getChip] getBlock]
}

# UTILIZATION
# Standard-cell area, fill and decap aside, over the core less macro outlines
# and any keep-out quarter.
proc utilization {block keepout} {
    set core [box_of [$block getCoreArea]]
    lassign $core x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {[llength $keepout]} {
        lassign $keepout k0 l0 k1 l1
        set free [expr {$free - double($k1 - $k0) * ($l1 - $l0)}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } elseif {![$master isFiller] && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [expr {100.0 * $cells / $free}]
}

# CHAIN TRACING
# Follows each scan_in port through scan data pins, lockup latches, buffers and
# partition chains to a scan_out port, and returns the registers on the way.
# From each net the nearest chain element is taken, searching through buffers
# and inverters, since a register's output also feeds its function.
proc chain_sink {net visited} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} continue
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> lane]} {
            return [list block $inst [$inst findITerm "scan_out\[$lane\]"]]
        }
        if {$pin eq "SCD" || ($pin eq "D" && [$master getName] eq "sg13g2_dllrq_1")} {
            return [list cell $inst [$inst findITerm Q]]
        }
    }
    return {}
}

proc repeater_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return ""
    }
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    return [expr {$inputs == 1 ? $output : ""}]
}

proc chain_successor {net visited} {
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            set found [chain_sink $current $visited]
            if {[llength $found]} {
                return $found
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set output [repeater_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc trace_chains {block} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set visited {}
        set registers {}
        set end ""
        while {$net ne "NULL"} {
            set next [chain_successor $net $visited]
            if {![llength $next]} break
            if {[lindex $next 0] eq "port"} {
                set end [lindex $next 1]
                break
            }
            lassign $next kind inst output
            dict set visited [$inst getName] 1
            if {$kind eq "cell" && [$inst getMaster] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend registers [$inst getName]
            } elseif {$kind eq "block"} {
                lappend registers "[$inst getName]/chain"
            }
            set net [$output getNet]
        }
        dict set chains $index [list $end $registers]
    }
    return $chains
}

proc check_chains {level block expected} {
    set chains [trace_chains $block]
    set complete 0
    foreach index [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $index] end registers
        if {$end ne "scan_out\[$index\]"} {
            fail "$level scan chain $index" "scan_in\[$index\] does not reach scan_out\[$index\] ([llength $registers] registers traced)"
            continue
        }
        set last [lindex $registers end]
        if {[regexp {(^|\.)stage1(\$|$)} $last]} {
            fail "$level scan chain $index" "ends on synchronizer first stage $last"
            continue
        }
        incr complete
        note "$level scan chain $index" "[llength $registers] elements, ends on $last"
    }
    if {$complete != $expected} {
        fail "$level scan chains" "$complete complete chains, expected $expected"
    }
}

# SIGNAL LAYERS
proc check_pin_layers {level block allowed} {
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $allowed} {
                    lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength $wrong]} {
        fail "$level pin layers" "[llength $wrong] pins off [join $allowed /], first [lindex $wrong 0]"
    } else {
        note "$level pin layers" "all signal pins on [join $allowed /]"
    }
}

proc check_wire_layers {level block} {
    set wrong 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
                incr wrong
                break
            }
        }
    }
    if {$wrong} {
        fail "$level wire layers" "$wrong signal nets routed above Metal5"
    } else {
        note "$level wire layers" "no signal wire above Metal5"
    }
}

# PARTITION LEVEL
set collector_odb $::env(COLLECTOR_ODB)
set collector [open_block $collector_odb]
if {$collector eq ""} {
    fail "partition database" "$collector_odb not found"
} else {
    set die [box_of [$collector getDieArea]]
    lassign $die cx0 cy0 cx1 cy1

    set target $::env(CHECK_COLLECTOR_UTILIZATION)
    set measured [utilization $collector {}]
    if {abs($measured - $target) > 3.0} {
        fail "partition utilization" "[format %.1f $measured]%, target $target +- 3"
    } else {
        note "partition utilization" "[format %.1f $measured]%, target $target +- 3"
    }

    # SRAM rows: the north pair R0 with pins down, the south pair MX with pins up.
    set srams {}
    foreach inst [$collector getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [list [[$inst getBBox] yMin] [$inst getName] [$inst getOrient]]
        }
    }
    set srams [lsort -integer -index 0 $srams]
    if {[llength $srams] != 4} {
        fail "partition SRAMs" "[llength $srams] macros, expected 4"
    } else {
        foreach sram $srams position {south south north north} expected {MX MX R0 R0} {
            lassign $sram y name orient
            if {$orient ne $expected} {
                fail "partition $name orientation" "$orient in the $position row, expected $expected"
            } else {
                note "partition $name orientation" "$orient in the $position row"
            }
        }
    }

    # Signal pins at the northeast corner of the east edge, beside the north row.
    set north_row [lindex $srams end 0]
    set misplaced {}
    foreach bterm [$collector getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            lassign [box_of [$bpin getBBox]] x0 y0 x1 y1
            if {$x1 != $cx1 || ($north_row ne "" && $y0 < $north_row)} {
                lappend misplaced [$bterm getName]
            }
        }
    }
    foreach group {clk rst_n test_mode scan_en scan_ smp_ ang_ trk_ cfg_ bin_ mbist_} {
        set wrong [lsearch -all -inline -glob $misplaced ${group}*]
        if {[llength $wrong]} {
            fail "partition $group* side" "[llength $wrong] pins off the east edge's north corner, first [lindex $wrong 0]"
        }
    }
    if {![llength $misplaced]} {
        note "partition pin sides" "every signal pin on the east edge beside the north SRAM row"
    }
    check_pin_layers partition $collector {Metal3 Metal5}
    check_wire_layers partition $collector
    check_chains partition $collector $::env(CHECK_COLLECTOR_CHAINS)
}

# TOP LEVEL
set top_odb $::env(TOP_ODB)
set top [open_block $top_odb]
if {$top eq ""} {
    fail "top database" "$top_odb not found"
    puts "$failures failed"
    exit 1
}
set die [box_of [$top getDieArea]]
lassign $die dx0 dy0 dx1 dy1
set half_width [expr {($dx0 + $dx1) / 2}]
set half_height [expr {($dy0 + $dy1) / 2}]
set notch [list $half_width $half_height $dx1 $dy1]
note "top outline" "[microns [expr {$dx1 - $dx0}]] x [microns [expr {$dy1 - $dy0}]] um, notch above [microns $half_height] and right of [microns $half_width] um"

set target $::env(TOP_UTILIZATION_TARGET)
set measured [utilization $top $notch]
note "top utilization" "[format %.1f $measured]%, target $target, reported only"

# NOTCH
set inside {}
foreach inst [$top getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $notch]} {
        lappend inside [$inst getName]
    }
}
if {[llength $inside]} {
    fail "notch cells" "[llength $inside] instances, first [lindex $inside 0]"
} else {
    note "notch cells" "none"
}
set inside {}
foreach bterm [$top getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[overlaps [box_of [$bpin getBBox]] $notch]} {
            lappend inside [$bterm getName]
        }
    }
}
if {[llength $inside]} {
    fail "notch pins" "[llength $inside] pins, first [lindex $inside 0]"
} else {
    note "notch pins" "none"
}
set rows 0
foreach row [$top getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} {
        incr rows
    }
}
if {$rows} {
    fail "notch rows" "$rows rows reach into the notch"
}
set covered 0
foreach blockage [$top getBlockages] {
    if {![$blockage isSoft] && [contains [box_of [$blockage getBBox]] $notch]} {
        set covered 1
    }
}
if {!$covered} {
    fail "notch placement blockage" "no hard blockage covers the notch"
}
set open_layers {}
foreach layer [[[$top getDb] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$top getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [contains [box_of $box] $notch]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
if {[llength $open_layers]} {
    fail "notch routing blockage" "routing allowed on [join $open_layers {, }]"
} else {
    note "notch routing blockage" "every routing layer blocked"
}
set wired 0
foreach net [$top getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps [box_of $wire] $notch]} {
                incr wired
            }
        }
    }
}
if {$wired} {
    fail "notch wires" "$wired supply shapes in the notch"
}

# PIN SIDES
proc on_edge {box edge die notch} {
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    lassign $notch nx0 ny0
    switch $edge {
        west        { return [expr {$x0 == $dx0 && $y1 <= $dy1}] }
        south       { return [expr {$y0 == $dy0 && $x1 <= $dx1}] }
        notch_south { return [expr {$y1 == $ny0 && $x0 >= $nx0}] }
        notch_west  { return [expr {$x1 == $nx0 && $y0 >= $ny0}] }
    }
    return 0
}
dict for {group entry} $port_groups {
    lassign $entry edge patterns
    set wrong {}
    set names [group_ports $top $patterns]
    foreach name $names {
        foreach bpin [[$top findBTerm $name] getBPins] {
            if {![on_edge [box_of [$bpin getBBox]] $edge $die $notch]} {
                lappend wrong $name
            }
        }
    }
    foreach name $wrong {
        fail "$name side" "not on the $edge edge of group $group"
    }
    if {![llength $wrong]} {
        note "$group side" "[llength $names] pins on the $edge edge"
    }
}
check_pin_layers top $top {Metal3 Metal4 Metal5}
check_wire_layers top $top

# SUPPLY PINS
set keepout [expr {$::env(TOP_TAP_KEEPOUT) * $dbu}]
foreach net_name {VDD VSS} {
    set bterm [$top findBTerm $net_name]
    set pins {}
    if {$bterm ne "NULL"} {
        set pins [$bterm getBPins]
    }
    if {[llength $pins] != $::env(TOP_SUPPLY_TAPS)} {
        fail "$net_name pins" "[llength $pins] pins, expected $::env(TOP_SUPPLY_TAPS)"
    }
    foreach bpin $pins {
        set box [$bpin getBBox]
        lassign [box_of $box] x0 y0 x1 y1
        set layers [lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]]
        set west [expr {$x0 == $dx0}]
        set south [expr {$y1 <= $dy0 + 100 * $dbu}]
        set distance_x [expr {max($half_width - $x1, $x0 - $dx1, 0)}]
        set distance_y [expr {max($half_height - $y1, $y0 - $dy1, 0)}]
        set distance [expr {hypot($distance_x, $distance_y)}]
        if {$layers ne "TopMetal2" || !($west || $south) || $distance < $keepout} {
            fail "$net_name pin at [microns $x0] [microns $y0]" "layer $layers, [microns $distance] um from the notch"
        }
    }
    note "$net_name pins" "[llength $pins] TopMetal2 pins"
}

# PARTITIONS
set partitions {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "tae_collector"} {
        dict set partitions [$inst getName] [list [$inst getOrient] {*}[box_of [$inst getBBox]]]
    }
}
if {[lsort [dict keys $partitions]] ne {u_col0 u_col1 u_col2 u_col3}} {
    fail "partitions" "found [dict keys $partitions], expected u_col0 to u_col3"
    puts "$failures failed"
    exit 1
}
foreach name {u_col0 u_col1 u_col2 u_col3} expected {R0 R0 MX MX} {
    set orient [lindex [dict get $partitions $name] 0]
    if {$orient ne $expected} {
        fail "$name orientation" "$orient, expected $expected"
    } else {
        note "$name orientation" $orient
    }
}
lassign [dict get $partitions u_col0] - a0x0 a0y0 a0x1 a0y1
lassign [dict get $partitions u_col1] - a1x0 a1y0 a1x1 a1y1
lassign [dict get $partitions u_col2] - a2x0 a2y0 a2x1 a2y1
lassign [dict get $partitions u_col3] - a3x0 a3y0 a3x1 a3y1
if {!($a1x0 == $a2x0 && $a2x0 == $a3x0 && $a1y1 < $a2y0 && $a2y1 < $a3y0 && $a1x1 < $a0x0 && $a1x0 < $dx0 + 50 * $dbu && $a1y0 < $dy0 + 50 * $dbu)} {
    fail "partition arrangement" "u_col1 must sit at the southwest corner, u_col2 and u_col3 above it, u_col0 east of it"
}

# CHANNELS
# Each channel holds at most TOP_CHANNEL um and no less than one track below it.
set channel [expr {$::env(TOP_CHANNEL) * $dbu}]
foreach {label width} [list \
        "u_col1-u_col2" [expr {$a2y0 - $a1y1}] \
        "u_col2-u_col3" [expr {$a3y0 - $a2y1}] \
        "u_col1-u_col0" [expr {$a0x0 - $a1x1}]] {
    if {$width > $channel || $width < $channel - 0.48 * $dbu} {
        fail "channel $label" "[microns $width] um, expected $::env(TOP_CHANNEL)"
    } else {
        note "channel $label" "[microns $width] um"
    }
}

# TRACK DEMAND
# An interface net crosses a channel's mouth when one of its ports or partition
# pins lies in the region behind that mouth and the logic it reaches, through
# any repeaters, lies outside. Demand is held to TOP_TRACK_USE of the tracks
# across the channel, on Metal2 and Metal4 (0.48 um) for an upright channel and
# on Metal3 and Metal5 (0.42 um) for a level one.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {point region} {
    lassign $point x y
    lassign $region r0 s0 r1 s1
    return [expr {$x >= $r0 && $x <= $r1 && $y >= $s0 && $y <= $s1}]
}

proc reached_points {net} {
    set points {}
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    lappend points [centre [$iterm getBBox]]
                    continue
                }
                set output [repeater_output $inst]
                if {$output eq "" || ![$iterm isInputSignal]} {
                    lappend points [centre [$inst getBBox]]
                } elseif {[$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
                    dict set seen [[$output getNet] getName] 1
                    lappend next [$output getNet]
                }
            }
            foreach bterm [$current getBTerms] {
                lappend points [centre [[lindex [$bterm getBPins] 0] getBBox]]
            }
        }
        set frontier $next
    }
    return $points
}

proc interface_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend points [centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend points [centre [[lindex [$bterm getBPins] 0] getBBox]]
    }
    return $points
}

# Each interface net is traced back through repeaters to the net that its
# driver starts, and from there forward to every terminal that it reaches.
proc logical_net {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [repeater_output $driver] eq ""} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return $net
        }
    }
    return $net
}

set slack $dbu
set regions [list \
    "channel u_col1-u_col0" [list [expr {$a1x1 - $slack}] $dy0 [expr {$a0x0 + $slack}] $a0y1] [expr {$a0x0 - $a1x1}] 0.48 \
    "channel u_col1-u_col2" [list $dx0 $a1y1 $a1x1 $a2y0] [expr {$a2y0 - $a1y1}] 0.42 \
    "channel u_col2-u_col3" [list $dx0 $a2y1 $a2x1 $a3y0] [expr {$a3y0 - $a2y1}] 0.42 \
    "gap along the column" [list $dx0 $half_height $half_width $dy1] [expr {$half_width - $a2x1}] 0.48 \
    "gap east of u_col0" [list [expr {$a0x1 - $slack}] $dy0 $dx1 $a0y1] [expr {$dx1 - $a0x1}] 0.48]
set crossings [dict create]
set counted [dict create]
foreach net [$top getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set terminals [interface_points $net]
    if {![llength $terminals]} continue
    set root [logical_net $net]
    if {$root eq "NULL"} continue
    set points [reached_points $root]
    foreach {label region width pitch} $regions {
        set in 0
        foreach terminal $terminals {
            if {[inside $terminal $region]} { set in 1 }
        }
        if {!$in || [dict exists $counted "$label [$root getName]"]} continue
        foreach point $points {
            if {![inside $point $region]} {
                dict incr crossings $label
                dict set counted "$label [$root getName]" 1
                break
            }
        }
    }
}
set use $::env(TOP_TRACK_USE)
foreach {label region width pitch} $regions {
    set tracks [expr {2 * int($width / ($pitch * $dbu))}]
    set nets [expr {[dict exists $crossings $label] ? [dict get $crossings $label] : 0}]
    set allowed [expr {int(floor($use * $tracks))}]
    if {$nets > $allowed} {
        fail "$label demand" "$nets nets on $tracks tracks, $allowed allowed at $use"
    } else {
        note "$label demand" "$nets nets on $tracks tracks, $allowed allowed at $use"
    }
}

check_chains top $top $::env(TOP_CHAINS)

# ROUTING SETTINGS
# Every signal layer range that the flows of both levels set ends at Metal5.
set settings 0
set above 0
foreach path [concat [glob flow/scripts/*.tcl] [glob -nocomplain flow/*.mk flow/*/config.mk]] {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[regexp {set_routing_layers\s+-signal\s+(\S+)} $line -> range] || [regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> range]} {
            incr settings
            if {![regexp {(^|-)Metal[1-5]$} $range]} {
                fail "routing setting in $path" "$range reaches above Metal5"
                incr above
            }
        }
    }
}
if {!$above} {
    note "routing settings" "$settings signal layer ranges in the flow scripts, none above Metal5"
}

if {$failures} {
    puts "$failures failed"
    exit 1
}
puts "floorplan check passed"
