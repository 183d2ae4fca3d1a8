set ::clock_tree_built 1
if {[info exists ::env(FLOW_LOAD)]} {
    source $::env(FLOW_LOAD)
} else {
    source flow/scripts/load.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set base [file rootname $::env(FLOW_OUT)]

# FILL
# Filler cells close the rows, and metal fill follows the kit's density rules.
# FLOW_FILL_SKIP names layers that this level leaves to its parent.
# FLOW_FILL_RULES names a file of this project's own fill settings for some
# layers, which replace the kit's for those layers. The rules then come from a
# copy of the kit's, written beside the database with those changes.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set fill_rules $::env(FLOW_PLATFORM)/fill.json
set fill_skip [expr {[info exists ::env(FLOW_FILL_SKIP)] ? $::env(FLOW_FILL_SKIP) : ""}]
set fill_own [expr {[info exists ::env(FLOW_FILL_RULES)] ? $::env(FLOW_FILL_RULES) : ""}]
set strap_layer [expr {[info exists ::env(FLOW_STRAP_LAYER)] ? $::env(FLOW_STRAP_LAYER) : ""}]
if {$fill_skip ne "" || $fill_own ne "" || $strap_layer ne ""} {
    set fill_rules $base.fill.json
    exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
own = json.load(open(sys.argv[3])) if sys.argv[3] else {}
for name, settings in own.items():
    if name not in rules["layers"]:
        sys.exit("no fill rule for layer " + name)
    fill = rules["layers"][name]["non-opc"]
    for key, value in settings.items():
        if key not in fill:
            sys.exit("no fill setting " + key + " for layer " + name)
        fill[key] = value
strap = sys.argv[4]
if strap:
    if strap not in rules["layers"]:
        sys.exit("no fill rule for layer " + strap)
    json.dump(dict(rules, layers={strap: rules["layers"][strap]}), open(sys.argv[5], "w"), indent=1)
for name in sys.argv[6:] + ([strap] if strap else []):
    if name not in rules["layers"]:
        sys.exit("no fill rule for layer " + name)
    del rules["layers"][name]
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} $::env(FLOW_PLATFORM)/fill.json $fill_rules $fill_own $strap_layer $base.strap_fill.json {*}$fill_skip
    puts "fill rules: own settings from [expr {$fill_own eq "" ? "none" : $fill_own}], leaving out [expr {$fill_skip eq "" ? "no layer" : $fill_skip}]"
}
density_fill -rules $fill_rules

# STRAP CORRIDORS
# The parent draws horizontal supply straps on FLOW_STRAP_LAYER over this
# block, centred at half the block's height plus whole pitches, a set that
# is symmetric about the middle and so serves copies placed R0 and MX alike.
# That layer is filled only between corridors, each the strap's width plus the
# clearance on both sides. The corridors, as layer and box in um, go beside the
# database for the parent's flow.
if {$strap_layer ne ""} {
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set pitch $::env(FLOW_STRAP_PITCH)
    set half [expr {$::env(FLOW_STRAP_WIDTH) / 2.0 + $::env(FLOW_STRAP_CLEARANCE)}]
    set corridors {}
    set reach [expr {int(ceil(($height / 2.0 + $half) / $pitch))}]
    for {set k [expr {-$reach - 1}]} {$k <= $reach} {incr k} {
        set centre [expr {$height / 2.0 + $k * $pitch}]
        if {$centre + $half <= 0 || $centre - $half >= $height} continue
        lappend corridors [expr {max(0.0, $centre - $half)}] [expr {min($height, $centre + $half)}]
    }
    set file [open $base.corridors w]
    set bottom 0.0
    foreach {low high} $corridors {
        puts $file [format "%s %.3f %.3f %.3f %.3f" $strap_layer 0.0 $low $width $high]
        if {$low > $bottom} {
            density_fill -rules $base.strap_fill.json -area [list 0.0 $bottom $width $low]
        }
        set bottom $high
    }
    close $file
    if {$bottom < $height} {
        density_fill -rules $base.strap_fill.json -area [list 0.0 $bottom $width $height]
    }

    # Check that no fill shape reaches into a corridor, and that the layer's
    # global density lies within the kit's bounds.
    set layer [[ord::get_db_tech] findLayer $strap_layer]
    set filled 0.0
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] ne $layer} continue
        set r [$fill getRect]
        set filled [expr {$filled + double([$r dx]) * [$r dy]}]
        foreach {low high} $corridors {
            if {[$r yMax] > [ord::microns_to_dbu $low] && [$r yMin] < [ord::microns_to_dbu $high]} {
                error "$strap_layer fill [ord::dbu_to_microns [$r yMin]] to [ord::dbu_to_microns [$r yMax]] um reaches into the corridor $low to $high um"
            }
        }
    }
    set density [expr {$filled / (double([$die dx]) * [$die dy])}]
    puts [format "%s fill outside %d corridors: density %.1f%%" $strap_layer [expr {[llength $corridors] / 2}] [expr {100 * $density}]]
    if {$density < $::env(FLOW_STRAP_DENSITY_MIN) || $density > $::env(FLOW_STRAP_DENSITY_MAX)} {
        error "$strap_layer density [format %.3f $density] outside $::env(FLOW_STRAP_DENSITY_MIN) to $::env(FLOW_STRAP_DENSITY_MAX)"
    }
}

# OUTLINE
# A block-level obstruction on every metal layer marks area that another
# block owns: the top's notch belongs to the capture block. density_fill
# does not read obstructions, so the fill in and within 1 um of such an area
# goes, and the outline written beside the database (x y pairs of one
# polygon, in um), which the GDS takes as its boundary (189/0), leaves it out.
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set owned {}
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} continue
    set box [$obstruction getBBox]
    dict lappend owned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set cuts {}
dict for {rect layers} $owned {
    if {[llength [lsort -unique $layers]] == [llength $metals]} {
        lappend cuts $rect
    }
}
set margin [ord::microns_to_dbu 1.0]
set removed 0
foreach fill [$block getFills] {
    set r [$fill getRect]
    foreach rect $cuts {
        lassign $rect x0 y0 x1 y1
        if {[$r xMax] > $x0 - $margin && [$r xMin] < $x1 + $margin && [$r yMax] > $y0 - $margin && [$r yMin] < $y1 + $margin} {
            odb::dbFill_destroy $fill
            incr removed
            break
        }
    }
}
puts "fill shapes removed from areas that other blocks own: $removed"

# FILLED BLOCKS
# FLOW_FILLED_BLOCKS lists master:layer pairs of hardened blocks that carry
# their own fill on that layer. This level's fill on the layer goes from each
# such instance and from 3 um round it, the filler spacing (TM2Fil.b), so
# that the two levels' fill shapes keep their distance.
if {[info exists ::env(FLOW_FILLED_BLOCKS)]} {
    set halo [ord::microns_to_dbu 3.0]
    set cleared 0
    foreach pair $::env(FLOW_FILLED_BLOCKS) {
        lassign [split $pair :] master_name layer_name
        set boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
                [expr {[$box yMax] + $halo}]]
        }
        if {![llength $boxes]} {
            error "no instance of $master_name for FLOW_FILLED_BLOCKS"
        }
        foreach fill [$block getFills] {
            if {[[$fill getTechLayer] getName] ne $layer_name} continue
            set r [$fill getRect]
            foreach rect $boxes {
                lassign $rect x0 y0 x1 y1
                if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
                    odb::dbFill_destroy $fill
                    incr cleared
                    break
                }
            }
        }
    }
    puts "fill shapes removed over blocks that fill themselves: $cleared"
}
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] [$die yMax] [$die xMin] [$die yMax]]
if {[llength $cuts] > 1} {
    error "more than one area owned by another block: $cuts"
} elseif {[llength $cuts] == 1} {
    # The cut must take a corner of the die: the outline is then an L.
    lassign [lindex $cuts 0] x0 y0 x1 y1
    if {$x1 != [$die xMax] || $y1 != [$die yMax]} {
        error "the area owned by another block, $x0 $y0 $x1 $y1, is not the die's northeast corner"
    }
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] $y0 $x0 $y0 $x0 [$die yMax] [$die xMin] [$die yMax]]
}
set file [open $base.outline w]
puts $file [lmap value $outline {ord::dbu_to_microns $value}]
close $file
check_placement -verbose

# DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)
write_def $base.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $base.v

# PARASITICS
# The hand-off's SPEF is the nominal extraction. The report times each corner
# as sign-off does, at 1.12 and 0.88 times the nominal capacitance. With the
# nominal extraction at the slow corner, R19's report read a worst setup slack
# of +0.055 ns where sign-off read -0.028 ns.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $base.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $base.$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $base.$corner.spef
}

# REPORT
set report [open $::env(FLOW_REPORT) w]
foreach corner {slow fast} {
    puts $report [format "setup %-5s %8.3f ns, tns %8.3f ns" $corner [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner]]
    puts $report [format "hold  %-5s %8.3f ns" $corner [sta::worst_slack -min -corner $corner]]
}
close $report
report_clock_latency >> $::env(FLOW_REPORT)
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 >> $::env(FLOW_REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(FLOW_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_REPORT)
puts [exec head -4 $::env(FLOW_REPORT)]
