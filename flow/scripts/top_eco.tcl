# ECO ON THE ROUTED TOP
# Repair on the first route's extraction, then route again only what the
# repair touched. R30's ECO (eco.tcl) took every signal wire out and routed the
# whole top a second time: that took 8,498 s, and the second route lost 0.33
# ns of the 0.37 ns that repair had gained and put new nets over the slew and
# capacitance limits, which no repair had seen. Here every net that the repair
# leaves alone keeps the wire that the repair was judged on.
#
# The steps follow the kit's recipe for a metal ECO on a routed block: start
# an incremental global route, edit, legalize only the new and resized cells,
# destroy the wires of every net whose pins changed or moved, end the
# incremental global route, and run the detailed router on the routed block.
# The scan ECO's moves (top_scan_eco.tcl) come first, in the same session, so
# that their nets are routed with the repair's.
set ::clock_tree_built 1
source $::env(FLOW_LOAD)
source flow/scripts/top_scan_eco.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set base [file rootname $::env(FLOW_OUT)]

# EXTRACTED PARASITICS
# The database as it stands is written to NAME.odb and extracted in a
# session of its own (top_extract.tcl), which writes each corner's SPEF. The
# SPEF is read over placement estimates, so that a net which repair makes or
# changes falls back to an estimate. On R19's final database this extraction
# gave sign-off's slack to the picosecond.
proc extract {name} {
    write_db $name.odb
    exec env TOP_IN=$name.odb EXTRACT_BASE=$name openroad -no_init -no_splash -exit \
        -threads [ord::thread_count] flow/scripts/top_extract.tcl > $name.log 2>@1
    file delete $name.odb
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $name.$corner.spef
    }
}

# The figures that sign-off judges, on the parasitics loaded now.
proc figures {} {
    set line {}
    foreach corner {slow fast} {
        lappend line [format "%s setup %.3f ns (tns %.3f), hold %.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    lappend line [format "pins over slew %d, over capacitance %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [join $line "; "]
}

# ESTIMATES
# Repair judges the nets that it changes on placement estimates, which read
# far less than the routed wires in the channels: repair_design left the net
# of u_regs.snap_bins1[15] (1.14 pF extracted, about 0.29 pF estimated over
# its 1,350 um) without a buffer in an R32 trial. Slew and capacitance
# are therefore repaired with the estimates' resistance and capacitance per
# um (rc.tcl's) scaled by ECO_WIRE_SCALE. Setup and hold are repaired on the
# nominal figures: with the scaled ones, a trial's setup repair re-estimated
# each net that it touched, took the worst path from -0.12 to -4.45 ns and
# ended at -2.90 ns. What the estimates miss on setup, the next round
# repairs on the extraction of the route (a trial: -0.293 ns after the
# first round's route, +0.056 ns after the second round's repair, with 14
# cells changed).
proc wire_rc {scale} {
    foreach corner {slow fast} {
        set corner_scale [dict get {slow 1.12 fast 0.88} $corner]
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $scale}] \
            -capacitance [expr {1.73072E-04 * $corner_scale * $scale}]
    }
}

# SNAPSHOT
# Each cell's master and place, and each net's pins, before the edits of a
# round. A net is routed again where its pins changed, or where a cell on it
# was added, resized or moved since then. Every other wire stays as it was.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc snapshot {} {
    set ::cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cells [$inst getName] [cell_state $inst]
    }
    set ::net_before {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set ::net_before [$net getName] [net_pins $net]
    }
}
proc destroy_touched {} {
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set dirty [expr {![dict exists $::net_before $name] || [dict get $::net_before $name] ne [net_pins $net]}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [$inst getName]
                if {![dict exists $::cells $cell] || [dict get $::cells $cell] ne [cell_state $inst]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    return $touched
}

# EXTENDED WIRE ENDS
# A detailed route in a fresh session reads the routed block's wires, and
# stops with DRT-1010 (a non-orthogonal wire) on wires that end in a point
# with its own extension, which the router itself writes at off-grid pins:
# an R32 trial stopped on eight such nets at ports, SRAM pins and the
# partitions' pins. Those nets lose their wires before the session's first
# route, which routes them again; later routes in the session keep the
# router's own copy.
proc destroy_extended {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while 1 {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                odb::dbWire_destroy $wire
                incr count
                break
            }
        }
    }
    return $count
}

# SCAN ECO
# The global router routes the changed nets in its incremental mode. It ends
# before each extraction: in R32's trials with the extractor run while the
# router was in that mode, its incremental route ran on in maze routing
# (stopped after 10 and 20 minutes), against seconds otherwise.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
set_macro_extension $::env(GRT_MACRO_EXTENSION)
global_route -start_incremental
snapshot
set scan_moves [scan_eco_moves]
set scan_nets [destroy_touched]
global_route -end_incremental

# FIRST ROUTE'S EXTRACTION
extract $base.route0
set figures_list [list "first route: [figures]"]
puts [lindex $figures_list end]
report_check_types -max_slew -max_capacitance -violators

# The extended wire ends go once the extraction has read them. Their nets
# keep their guides, and the detailed router routes them in those.
set extended [destroy_extended]

set_dont_use [get_lib_cells {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_slgcp_*}]

# ROUNDS
# Each round repairs on the extraction of the route before it, legalizes,
# and routes again what it touched. A second round runs where the first left
# a miss.
set lines {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    global_route -start_incremental
    if {$round > 1} {
        snapshot
    }

    # REPAIR
    # Slew and capacitance first, with the margins of TOP_ECO, since a net
    # that the repair buffers is routed afresh and is judged on estimates
    # until then; then setup and hold. Registers, latches and clock gates
    # keep their size (their masters are set dont_use; dont_touch would also
    # bar buffers at their pins), since a resized register would put its
    # clock net, a balanced wire of the tree, among the nets to route again.
    wire_rc $::env(ECO_WIRE_SCALE)
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    wire_rc 1.0
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
    lappend figures_list "round $round, after repair: [figures]"
    puts [lindex $figures_list end]

    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells $name]} {
            lappend added $inst
        } elseif {[lindex [dict get $::cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set removed 0
    dict for {name state} $::cells {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }

    # ROOM
    # Decap fills every gap of four sites before the first route, so decap
    # comes out beside each new or resized cell: all within ECO_DECAP_REACH
    # um, and then the nearest, wherever they stand, until they free three
    # times the cell's width. A repeater that repair puts over a partition
    # finds room at the nearest rows that way; with the reach alone, an R32
    # trial's second round left one without a place (DPL-0036). The decap goes back
    # into the gaps that legalization leaves.
    set reach [expr {$::env(ECO_DECAP_REACH) * [$block getDbUnitsPerMicron]}]
    set decap_removed 0
    set decaps {}
    foreach inst [$block getInsts] {
        if {[string match DECAP_* [$inst getName]]} {
            set d [$inst getBBox]
            lappend decaps [list [$inst getName] [expr {([$d xMin] + [$d xMax]) / 2}] \
                [expr {([$d yMin] + [$d yMax]) / 2}] [expr {[$d xMax] - [$d xMin]}]]
        }
    }
    foreach inst [concat $added $resized] {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set need [expr {3 * [[$inst getMaster] getWidth]}]
        set ranked [lsort -integer -index 1 [lmap decap $decaps {
            lassign $decap name x y width
            list $name [expr {abs($x - $cx) + abs($y - $cy)}] $width
        }]]
        set freed 0
        foreach entry $ranked {
            lassign $entry name distance width
            if {$distance > $reach && $freed >= $need} break
            set decap [$block findInst $name]
            if {$decap eq "NULL"} continue
            odb::dbInst_destroy $decap
            incr decap_removed
            incr freed $width
        }
    }

    # LEGALIZE
    # Only new and resized cells move; the others are locked meanwhile.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells $name]
            && [lindex [dict get $::cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [list $::env(FLOW_MAX_DISPLACEMENT) $::env(FLOW_MAX_DISPLACEMENT)]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The last ECO stage runs its one round as round 1 again, so the decap
    # that 5_3_eco put back under the same prefix is left out of the count.
    set decap_before {}
    foreach inst [$block getInsts] {
        if {[string match DECAP_ECO${round}_* [$inst getName]]} {
            dict set decap_before [$inst getName] 1
        }
    }
    filler_placement -prefix DECAP_ECO${round}_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    set decap_added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match DECAP_ECO${round}_* $name] || [dict exists $decap_before $name]} continue
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            incr decap_added
        }
    }
    global_connect

    set touched [destroy_touched]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
            puts "round $round: clock net [$net getName] routed again"
        }
    }
    set start [clock seconds]
    global_route -end_incremental
    puts "round $round: incremental global route [expr {[clock seconds] - $start}] s"

    # DETAILED ROUTE AND ANTENNAS
    detailed_route -output_drc $::env(FLOW_REPORT).drc -save_guide_updates -verbose 1
    set violations [check_antennas -report_file $::env(FLOW_REPORT).antenna]
    puts "antenna nets over the ratio after the route: $violations"
    for {set pass 1} {$pass <= $::env(ANTENNA_ROUNDS) && $violations > 0} {incr pass} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
        global_connect
        detailed_route -output_drc $::env(FLOW_REPORT).drc -save_guide_updates -verbose 1
        set violations [check_antennas -report_file $::env(FLOW_REPORT).antenna]
        puts "antenna nets over the ratio after pass $pass: $violations"
    }
    set router [exec sh -c "grep -c '^violation' $::env(FLOW_REPORT).drc || true"]

    extract $base.route$round
    lappend figures_list "round $round, routed: [figures]"
    puts [lindex $figures_list end]
    report_check_types -max_slew -max_capacitance -violators
    lappend lines "round $round: cells added [llength $added], resized [llength $resized], removed $removed;\
decap taken out $decap_removed, put back $decap_added; nets routed again $touched\
[expr {$round == 1 ? "(with $scan_nets scan nets and $extended extended-end wires)" : ""}];\
antenna nets over the ratio $violations; router violations $router"
    puts [lindex $lines end]
    if {$violations > 0 || $router > 0} {
        break
    }

    # After repair_antennas the global router keeps its own routes of the
    # nets that took diodes, and the next round's repair_timing stopped on
    # one of them (GRT-0703, R39). A fresh process reads the routes from the
    # database, so the stage ends here and the next stage repairs on.
    if {$pass > 1} {
        puts "round $round: antennas repaired, so this stage ends"
        break
    }
    set clean [expr {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
    if {$clean} {
        break
    }
}

# REPORT
set report [open $::env(FLOW_REPORT) w]
puts $report "first stages moved off a lockup latch: $scan_moves"
puts $report [join $figures_list \n]
puts $report [join $lines \n]
puts $report "antenna nets over the ratio: $violations"
puts $report "router violations $router"
close $report
puts [exec cat $::env(FLOW_REPORT)]
if {$violations > 0} {
    error "$violations antenna nets over the ratio after $::env(ANTENNA_ROUNDS) more passes, see $::env(FLOW_REPORT).antenna"
}

write_db $::env(FLOW_OUT)
