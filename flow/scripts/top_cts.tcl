source flow/scripts/top_load.tcl
set_routing_layers -signal Metal2-Metal5
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# EARLY CLOCK PINS
# The partitions clock their own registers about 1.9 ns after their clk pin
# at the slow corner, and their views tell the tree builder nothing of it. The
# SRAMs' read paths want an early clock too. These clock pins are taken off
# their nets while the tree is built, and each gets a buffer of its own on the
# net's root afterwards.
set early {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(TOP_SRAMS)} {
        set pins {A_CLK A_BIST_CLK}
    } elseif {$master eq "tae_collector"} {
        set pins {clk}
    } else {
        continue
    }
    set net [[$inst findITerm [lindex $pins 0]] getNet]
    foreach pin $pins {
        [$inst findITerm $pin] disconnect
    }
    lappend early [list $inst $pins [$net getName]]
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaves cluster by 8.
# The clock enters on the west edge and most registers sit in the strip 2 mm
# away: with repeaters every 150 um the trunk alone took 3 ns, so the top's
# trunk uses the largest buffer at a longer spacing.
# One tree over the whole L put its branch points in the notch (R28), so clk's
# and pclk's registers are first split into compact groups behind taps
# (top_clock_taps.tcl), and the builder makes a tree below each tap.
source flow/scripts/top_clock_taps.tcl
set tap_nets {}
set clock_taps {}
foreach clock {clk pclk} {
    set taps [make_clock_taps $clock $::env(TOP_CLOCK_TAP_SINKS)]
    lappend tap_nets {*}$taps
    lappend clock_taps $clock $taps
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $::env(TOP_CTS_DIAMETER) \
    -distance_between_buffers $::env(TOP_CTS_DISTANCE) -clk_nets [concat $tap_nets tck]

# EARLY CLOCK BUFFERS
# Each buffer stands beside the clock pin that it drives, outside the macro.
set index 0
foreach entry $early {
    lassign $entry inst pins root
    set net [odb::dbNet_create $block early_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] early_clock_buffer_$index]
    [$buffer findITerm A] connect [$block findNet $root]
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x - [$macro xMin] < 5 * $micron} {
        set x [expr {[$macro xMin] - 10 * $micron}]
    } elseif {[$macro xMax] - $x < 5 * $micron} {
        set x [expr {[$macro xMax] + 10 * $micron}]
    } elseif {$y - [$macro yMin] < 5 * $micron} {
        set y [expr {[$macro yMin] - 10 * $micron}]
    } else {
        set y [expr {[$macro yMax] + 10 * $micron}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}

global_connect
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder gave tck's root buffer 16 loads in R14, against Liberty's
# limit of 8. Any tree net with more than 8 loads has them split, in order of
# x, into groups of 8 or fewer, each behind a buffer of its own at the group's
# centre.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {!$driven || [llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    if {$groups > 8} {
        error "clock net [$net getName] has [llength $loads] loads, more than one level of split buffers serves"
    }
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load x y inst mterm
            lappend pins [get_pins [$inst getName]/$mterm]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $group] / $micron}] [expr {$sum_y / [llength $group] / $micron}]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins -location $location \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        lassign [lindex $group 0] - - inst mterm
        [[$inst findITerm $mterm] getNet] setSigType CLOCK
        incr split
    }
}
puts "clock fanout: $split buffers split nets of more than 8 loads"
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The trunk from the clock pins to the taps crosses up to 3.6 mm. With the
# repair's own limit (1,388 um) the far taps' registers were clocked 2.2 ns
# after the near ones' (R29's first trial), so the trunk gets repeaters at
# TOP_CLOCK_TRUNK_WIRE um.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_TRUNK_WIRE)
detailed_placement -max_displacement {1000 1000}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tae_collector"} continue
    puts [format "clock pin of %s: arrival %.3f ns" [$inst getName] \
        [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
}

# TAP BALANCE
# The taps stand at different distances from the clock pins, so the early
# ones get buffers in front until the groups' mean arrivals agree.
foreach {clock taps} $clock_taps {
    set spread [balance_clock_taps $taps $::env(TOP_CLOCK_TAP_TOLERANCE)]
    if {$spread > 3 * $::env(TOP_CLOCK_TAP_TOLERANCE)} {
        error [format "clock taps: %s's arrivals still spread over %.3f ns" $clock $spread]
    }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc flow/sdc/mocoa_tae.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement -max_displacement {1000 1000}
optimize_mirroring

# SETUP ON THE LEGAL PLACEMENT
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    if {[sta::worst_slack -max] >= 0} break
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
    detailed_placement -max_displacement {1000 1000}
}

# REBUFFER CHAINS
# The tree's repair strings single buffers too (69 sg13g2_buf_1 from
# u_col1/bin_valid to u_regs.bin_count1 in R23, 7.7 ns), so the chains go as
# after placement, and setup is repaired again without buffering.
source flow/scripts/top_rebuffer.tcl
if {[repair_without_chains]} {
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN)
    detailed_placement -max_displacement {1000 1000}
}
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set report [open $::env(TOP_DIR)/reports/$::env(TOP_STAGE).rpt w]
foreach corner {slow fast} {
    puts $report [format "setup %-5s %8.3f ns, tns %8.3f ns" $corner [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold  %-5s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
close $report
set report_file $::env(TOP_DIR)/reports/$::env(TOP_STAGE).rpt
report_clock_latency >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_file
puts [exec head -4 $report_file]

write_db $::env(TOP_OUT)
