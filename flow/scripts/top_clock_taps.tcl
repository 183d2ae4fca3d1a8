# CLOCK TAPS
# The top's registers fill an L around the notch's south-west corner, and one
# H-tree over that L puts its branch points in the notch and over the
# partitions. Legalization moved those buffers up to 1 mm, and in R28 the
# registers' clock arrived between 3.0 and 4.7 ns at the slow corner; the
# hold buffers that this skew called for then lay on the worst setup paths.
# Here each clock's registers are split into compact groups (k-means on their
# locations), each group gets a tap buffer at the register nearest its centre,
# and the tree builder builds one tree per tap. The taps are then balanced by
# measurement: buffers go in front of the early taps until each group's mean
# arrival is within a tolerance of the latest group's.

# Lloyd's k-means on the sinks' locations (Manhattan distance) from the
# given centres. Returns the final centres and the sinks of each group.
proc cluster_sinks {sinks centres} {
    set count [llength $centres]
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        set groups [lrepeat $count {}]
        foreach s $sinks {
            lassign $s x y
            set best 0
            set best_distance inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
            lset groups $best [concat [lindex $groups $best] [list $s]]
        }
        set moved 0
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n == 0} continue
            set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
            if {$centre ne [lindex $centres $k]} {
                set moved 1
            }
            lset centres $k $centre
        }
        if {!$moved} break
    }
    return [list $centres $groups]
}

# Splits the sinks of clock net NAME into groups of about PER_TAP sinks, puts
# a tap buffer in front of each group, and returns the tap nets.
proc make_clock_taps {name per_tap} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock taps: net $name not found"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $x $y $iterm]
    }
    set count [expr {max(2, int(ceil([llength $sinks] / double($per_tap))))}]
    if {[llength $sinks] < 2 * $count} {
        error "clock taps: net $name has [llength $sinks] sinks for $count taps"
    }
    # Seeds: sinks spread evenly through the order along x + y, so the result
    # repeats exactly.
    set order [lsort -real -index 0 [lmap s $sinks { list [expr {[lindex $s 0] + [lindex $s 1]}] $s }]]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set s [lindex $order [expr {int(($k + 0.5) * [llength $order] / $count)}] 1]
        lappend centres [lrange $s 0 1]
    }
    # A sink farther than TOP_CLOCK_TAP_REACH um from its group's centre
    # (the spare registers at the west edge's pin groups) seeds a group of its
    # own, so that no tree spans the channel.
    set reach [expr {$::env(TOP_CLOCK_TAP_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    while 1 {
        lassign [cluster_sinks $sinks $centres] centres groups
        set farthest ""
        set farthest_distance $reach
        foreach centre $centres group $groups {
            lassign $centre cx cy
            foreach s $group {
                set distance [expr {abs([lindex $s 0] - $cx) + abs([lindex $s 1] - $cy)}]
                if {$distance > $farthest_distance} {
                    set farthest $s
                    set farthest_distance $distance
                }
            }
        }
        if {$farthest eq ""} break
        lappend centres [lrange $farthest 0 1]
    }
    set count [llength $centres]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set taps {}
    for {set k 0} {$k < $count} {incr k} {
        set group [lindex $groups $k]
        if {![llength $group]} continue
        # The tap stands at the sink nearest the group's centre, which is
        # inside the placeable area, where the centre may not be.
        lassign [lindex $centres $k] cx cy
        set nearest [lindex [lsort -real -index 0 [lmap s $group {
            list [expr {abs([lindex $s 0] - $cx) + abs([lindex $s 1] - $cy)}] [lindex $s 0] [lindex $s 1]
        }]] 0]
        set tap_name clock_tap_${name}_$k
        set tap_net [odb::dbNet_create $block ${tap_name}_net]
        $tap_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master $tap_name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tap_net
        foreach s $group {
            set iterm [lindex $s 2]
            $iterm disconnect
            $iterm connect $tap_net
        }
        $buffer setLocation [expr {int([lindex $nearest 1])}] [expr {int([lindex $nearest 2])}]
        $buffer setPlacementStatus PLACED
        lappend taps [$tap_net getName]
        puts [format "clock tap %s: %d sinks at (%.1f, %.1f) um" $tap_name [llength $group] \
            [expr {[lindex $nearest 1] / 1000.0}] [expr {[lindex $nearest 2] / 1000.0}]]
    }
    return $taps
}

# Latest arrival at every register clock pin (slow corner), by instance name.
proc register_clock_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_pins -quiet */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $arrival
    }
    return $arrivals
}

# Mean arrival over the register clock pins that a tap net reaches through
# the tree below it.
proc tap_arrival {tap_net arrivals} {
    set total 0.0
    set count 0
    set nets [list [[ord::get_db_block] findNet $tap_net]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend nets [$output getNet]
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $arrivals [$inst getName]]} continue
            set total [expr {$total + [dict get $arrivals [$inst getName]]}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [expr {$total / $count}]
}

# Puts buffers in front of each early tap until every tap's mean arrival is
# within TOLERANCE ns of the latest tap's before balancing. The target stays
# fixed, so that a tap padded past it does not raise the others (R29's first
# trial ran away to 6 ns). Returns the spread that is left.
proc balance_clock_taps {taps tolerance} {
    set block [ord::get_db_block]
    # A tap with no register below it (a lockup latch's alone) is left out.
    estimate_parasitics -placement
    set registers [register_clock_arrivals]
    set taps [lmap tap $taps { expr {[tap_arrival $tap $registers] eq "" ? [continue] : $tap} }]
    if {![llength $taps]} {
        error "clock taps: no tap with a register below it"
    }
    set inserted 0
    set target ""
    for {set round 0} {$round < 40} {incr round} {
        estimate_parasitics -placement
        set registers [register_clock_arrivals]
        set arrivals [lmap tap $taps { tap_arrival $tap $registers }]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$arrivals]
            foreach tap $taps arrival $arrivals {
                puts [format "clock tap %s: mean register arrival %.3f ns before balancing" $tap $arrival]
            }
        }
        set changed 0
        foreach tap $taps arrival $arrivals {
            set deficit [expr {$target - $arrival}]
            if {$deficit <= $tolerance} continue
            # The coarser buffer for a large deficit, the finer near the end.
            set cell [expr {$deficit > 0.3 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
            set driver [$block findInst [string map {_net ""} $tap]]
            set input [$driver findITerm A]
            lassign [$input getAvgXY] - x y
            insert_buffer -buffer_cell $cell -net [get_nets [[$input getNet] getName]] \
                -load_pins [get_pins [$driver getName]/A] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clock_pad_$::clock_pads -net_name clock_pad_net_$::clock_pads
            [$input getNet] setSigType CLOCK
            incr ::clock_pads
            incr inserted
            set changed 1
        }
        if {!$changed} break
        detailed_placement -max_displacement {1000 1000}
    }
    estimate_parasitics -placement
    set registers [register_clock_arrivals]
    set arrivals [lmap tap $taps { tap_arrival $tap $registers }]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "clock taps: %d pad buffers, tap arrivals %.3f to %.3f ns" $inserted \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    return $spread
}
set ::clock_pads 0
