set failures 0

proc fail {item detail} {
    global failures
    puts "FAIL $item: $detail"
    incr failures
}

proc note {item detail} {
    puts "ok   $item: $detail"
}

proc finish {} {
    global failures
    puts "layout check: $failures failed"
    exit [expr {$failures > 0}]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DATABASE
set path [setting LAYOUT_ODB]
if {$path eq "" || ![file exists $path]} {
    fail database "'$path' not found"
    finish
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [box_of [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
puts "database $path, block [$block getName]"

# CELL CLASSES
# Logic is every standard cell but fill, decap, tap, antenna and spares.
# A spare group is named spare_N_KIND, and its ties are not counted as spares.
set macros {}
set logic 0
set cell_area 0.0
set decap_count 0
set decap_area 0.0
set fills {}
set cells {}
set groups {}
set spare_cells 0
set unstitched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [box_of [$inst getBBox]]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [$master getName] {*}$box]
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign $box x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$type eq "CORE_SPACER"} {
        if {[string match *decap* [$master getName]]} {
            incr decap_count
            set decap_area [expr {$decap_area + $area}]
        } else {
            lappend fills $box
        }
        lappend cells [list [$inst getName] {*}$centre]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict lappend groups $group $centre
        if {![string match tie* $kind]} {
            incr spare_cells
        }
        if {$kind eq "flop"} {
            foreach pin {SCD SCE} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    lappend unstitched "[$inst getName]/$pin"
                }
            }
        }
        continue
    }
    lappend cells [list [$inst getName] {*}$centre]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr logic
    }
}

# KEEP-OUTS
set keepouts {}
foreach macro $macros {
    lappend keepouts [lrange $macro 2 5]
}
# The detailed placer keeps cells out of partial blockages too, but only full
# ones count against the free core.
set blockages {}
set partial {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    if {[$blockage getMaxDensity] > 0} {
        lappend partial [box_of [$blockage getBBox]]
    } else {
        lappend blockages [box_of [$blockage getBBox]]
    }
}
lappend keepouts {*}$blockages

# UTILIZATION
# Cell area over the core less the union of macro outlines and hard
# placement blockages. Fill and decap are left out.
proc covered_area {boxes x0 y0 x1 y1} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend xs [expr {min(max($bx0, $x0), $x1)}] [expr {min(max($bx1, $x0), $x1)}]
        lappend ys [expr {min(max($by0, $y0), $y1)}] [expr {min(max($by1, $y0), $y1)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set top [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $left && $right <= $bx1 && $by0 <= $bottom && $top <= $by1} {
                    set area [expr {$area + double($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}

set free [expr {double($cx1 - $cx0) * ($cy1 - $cy0) - [covered_area $keepouts $cx0 $cy0 $cx1 $cy1]}]
set target [setting LAYOUT_UTILIZATION]
if {$free <= 0 || $target eq ""} {
    fail utilization "cannot be measured (free core area [microns [microns $free]] um2, target '$target')"
} else {
    set utilization [expr {100.0 * $cell_area / $free}]
    set detail [format "%.1f%% of %.0f um2 free core, target at least %s%%" $utilization [microns [microns $free]] $target]
    if {$utilization < $target} {
        fail utilization $detail
    } else {
        note utilization $detail
    }
}

# CHANNELS
# For each side of each macro, the nearest macro, keep-out or core edge that
# faces it. Each pair is reported once with its smallest gap.
proc facing_gap {box other side} {
    lassign $box x0 y0 x1 y1
    lassign $other ox0 oy0 ox1 oy1
    switch $side {
        east  { if {$oy1 <= $y0 || $oy0 >= $y1 || $ox0 < $x1} { return "" }; return [expr {$ox0 - $x1}] }
        west  { if {$oy1 <= $y0 || $oy0 >= $y1 || $ox1 > $x0} { return "" }; return [expr {$x0 - $ox1}] }
        north { if {$ox1 <= $x0 || $ox0 >= $x1 || $oy0 < $y1} { return "" }; return [expr {$oy0 - $y1}] }
        south { if {$ox1 <= $x0 || $ox0 >= $x1 || $oy1 > $y0} { return "" }; return [expr {$y0 - $oy1}] }
    }
}

set partitions [setting LAYOUT_PARTITIONS]
set keepout_min [setting LAYOUT_KEEPOUT_GAP]
set gaps {}
set overlaps {}
foreach macro $macros {
    lassign $macro name master
    set box [lrange $macro 2 5]
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        lappend overlaps "$name outside the core"
    }
    set edges [list east [expr {$cx1 - $x1}] west [expr {$x0 - $cx0}] north [expr {$cy1 - $y1}] south [expr {$y0 - $cy0}]]
    foreach {side edge} $edges {
        set nearest [list $edge "core $side edge" edge]
        foreach other $macros {
            if {[lindex $other 0] eq $name} continue
            set other_box [lrange $other 2 5]
            lassign $other_box ox0 oy0 ox1 oy1
            if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1 && $name < [lindex $other 0]} {
                lappend overlaps "$name on [lindex $other 0]"
            }
            set gap [facing_gap $box $other_box $side]
            if {$gap ne "" && $gap < [lindex $nearest 0]} {
                set kind [expr {$master in $partitions && [lindex $other 1] in $partitions ? "partitions" : "macros"}]
                set nearest [list $gap [lindex $other 0] $kind]
            }
        }
        foreach other $blockages {
            set gap [facing_gap $box $other $side]
            if {$gap ne "" && $gap < [lindex $nearest 0]} {
                # The keep-out gap target holds beside a keep-out region such
                # as the notch. A strip narrower than that target keeps cells
                # out of a channel or margin, and is reported only.
                lassign $other ox0 oy0 ox1 oy1
                set region [expr {$keepout_min eq "" || min($ox1 - $ox0, $oy1 - $oy0) >= $keepout_min * $dbu}]
                set nearest [list $gap "keep-out [join [lmap value $other {microns $value}] { }]" \
                    [expr {$master in $partitions && $region ? "partition keep-out" : "keep-out"}]]
            }
        }
        lassign $nearest gap other kind
        set pair [lsort [list $name $other]]
        if {![dict exists $gaps $pair] || $gap < [lindex [dict get $gaps $pair] 0]} {
            dict set gaps $pair [list $gap $kind $side]
        }
    }
}
if {![llength $macros]} {
    fail channels "no macros found"
}
foreach overlap $overlaps {
    fail "macro overlap" $overlap
}

set channel_max [setting LAYOUT_CHANNEL_MAX]
set east_min [setting LAYOUT_EAST_CHANNEL]
set keepout_min [setting LAYOUT_KEEPOUT_GAP]
set east_seen 0
foreach pair [lsort [dict keys $gaps]] {
    lassign [dict get $gaps $pair] gap kind side
    set width [format %.2f [microns $gap]]
    set item "channel [join $pair { | }]"
    if {$kind eq "partitions" && $channel_max ne ""} {
        if {$width > $channel_max} {
            fail $item "$width um between partitions, target at most $channel_max um"
        } else {
            note $item "$width um between partitions, target at most $channel_max um"
        }
    } elseif {$kind eq "partition keep-out" && $keepout_min ne ""} {
        if {$width < $keepout_min} {
            fail $item "$width um from a partition to the keep-out, target at least $keepout_min um"
        } else {
            note $item "$width um from a partition to the keep-out, target at least $keepout_min um"
        }
    } elseif {$kind eq "edge" && $side eq "east" && $east_min ne ""} {
        set east_seen 1
        if {$width < $east_min} {
            fail $item "$width um to the east edge, target at least $east_min um"
        } else {
            note $item "$width um to the east edge, target at least $east_min um"
        }
    } else {
        note $item "$width um, reported only"
    }
}
# A channel kept free of cells by a blockage hides the core edge from the
# macros, so the east channel is then measured from the easternmost macro.
if {$east_min ne "" && !$east_seen} {
    if {![llength $macros]} {
        fail "east channel" "no macro to measure it from"
    } else {
        set east_edge [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 4}]]
        set width [format %.2f [microns [expr {$cx1 - $east_edge}]]]
        if {$width < $east_min} {
            fail "east channel" "$width um from the easternmost macro to the core edge, target at least $east_min um"
        } else {
            note "east channel" "$width um from the easternmost macro to the core edge, target at least $east_min um"
        }
    }
}

# SPARES
set share [setting LAYOUT_SPARE_SHARE]
if {![dict size $groups] || $logic == 0} {
    fail spares "cannot be measured ([dict size $groups] spare groups, $logic logic instances)"
} else {
    set measured [expr {100.0 * $spare_cells / $logic}]
    set detail [format "%d groups, %d spare cells, %.2f%% of %d logic instances, target at least %s%%" \
        [dict size $groups] $spare_cells $measured $logic $share]
    if {$share eq "" || $measured < $share} {
        fail spares $detail
    } else {
        note spares $detail
    }
    if {[llength $unstitched]} {
        fail "spare flops" "[llength $unstitched] scan pins unconnected, first [lindex $unstitched 0]"
    } else {
        note "spare flops" "every spare flop on a scan chain"
    }
}

# SPARE DISTANCE
# From each cell centre to the nearest group centre, the mean of its cells.
# Groups are binned by the limit, so the nine bins around a cell hold every
# group within reach. A cell with none there is measured against all groups.
set limit [setting LAYOUT_SPARE_DISTANCE]
if {[dict size $groups] && $limit ne ""} {
    set reach [expr {$limit * $dbu}]
    set bins {}
    set centres {}
    dict for {group members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
            set y [expr {$y + [lindex $member 1]}]
        }
        set centre [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        lappend centres $centre
        dict lappend bins [list [expr {int([lindex $centre 1] / $reach)}] [expr {int([lindex $centre 2] / $reach)}]] $centre
    }
    set worst [list -1 "" "" 0 0]
    foreach cell $cells {
        lassign $cell name x y
        set column [expr {int($x / $reach)}]
        set line [expr {int($y / $reach)}]
        set candidates {}
        foreach i {-1 0 1} {
            foreach j {-1 0 1} {
                set key [list [expr {$column + $i}] [expr {$line + $j}]]
                if {[dict exists $bins $key]} {
                    lappend candidates {*}[dict get $bins $key]
                }
            }
        }
        if {![llength $candidates]} {
            set candidates $centres
        }
        set best inf
        set nearest ""
        foreach centre $candidates {
            set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [lindex $centre 0]
            }
        }
        if {$best > [lindex $worst 0]} {
            set worst [list $best $name $nearest $x $y]
        }
    }
    lassign $worst distance name nearest x y
    set detail [format "%.1f um from %s at (%.1f, %.1f) to %s, %d cells, target at most %s um" \
        [microns $distance] $name [microns $x] [microns $y] $nearest [llength $cells] $limit]
    if {$distance < 0 || [microns $distance] > $limit} {
        fail "spare distance" $detail
    } else {
        note "spare distance" $detail
    }
} else {
    fail "spare distance" "cannot be measured ([dict size $groups] spare groups, limit '$limit')"
}

# DECAP
# Every free stretch of a row at least as wide as the smallest decap, counting
# fill as free, must hold decap. Fill belongs only in narrower ends.
set decap_width ""
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [string match *decap* [$master getName]]} {
            set width [$master getWidth]
            if {$decap_width eq "" || $width < $decap_width} {
                set decap_width $width
            }
        }
    }
}
set rows {}
set row_height 0
set row_base $cy1
foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] x0 y0 x1 y1
    dict lappend rows $y0 [list $x0 $x1]
    set row_height [expr {$y1 - $y0}]
    set row_base [expr {min($row_base, $y0)}]
}
if {$decap_width eq "" || ![dict size $rows]} {
    fail decap "cannot be measured (no decap master or no rows)"
} else {
    set taken {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" && ![string match *decap* [$master getName]]} continue
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        for {set y [expr {$y0 - ($y0 - $row_base) % $row_height}]} {$y < $y1} {incr y $row_height} {
            if {[dict exists $rows $y]} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }
    foreach box [concat $blockages $partial] {
        lassign $box x0 y0 x1 y1
        dict for {y segments} $rows {
            if {$y < $y1 && $y + $row_height > $y0} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }
    set open {}
    dict for {y segments} $rows {
        set used {}
        if {[dict exists $taken $y]} {
            set used [lsort -integer -index 0 [dict get $taken $y]]
        }
        foreach segment $segments {
            lassign $segment start end
            set cursor $start
            foreach interval $used {
                lassign $interval x0 x1
                if {$x1 <= $cursor || $x0 >= $end} continue
                if {$x0 - $cursor >= $decap_width} {
                    lappend open [list $cursor $y [expr {$x0 - $cursor}]]
                }
                set cursor [expr {max($cursor, $x1)}]
            }
            if {$end - $cursor >= $decap_width} {
                lappend open [list $cursor $y [expr {$end - $cursor}]]
            }
        }
    }
    set detail [format "%d cells, %.0f um2, %d fill cells" $decap_count [microns [microns $decap_area]] [llength $fills]]
    if {$decap_count == 0} {
        fail decap "$detail, none placed"
    } elseif {[llength $open]} {
        lassign [lindex $open 0] x y width
        fail decap [format "%s, %d stretches of %.2f um or more without decap, first %.2f um at (%.2f, %.2f)" \
            $detail [llength $open] [microns $decap_width] [microns $width] [microns $x] [microns $y]]
    } else {
        note decap [format "%s, no stretch of %.2f um or more without decap" $detail [microns $decap_width]]
    }
}

finish
