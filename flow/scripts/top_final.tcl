# The top's final stage is the partition's (final.tcl), with the fill kept
# clear of the top's pins, made by wrapping one of its commands.

# PINS
# density_fill reads the routing but not the pins' own shapes, and R30a put a
# Metal5 fill shape 0.40 um below an APB pin on the west edge, against the
# 0.42 um of M5Fil.c. After each fill run, the fill within 1 um of a pin on
# its layer goes.
rename density_fill density_fill_stock
proc density_fill {args} {
    density_fill_stock {*}$args
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 1.0]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set removed 0
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {![dict exists $pins $layer]} continue
        set r [$fill getRect]
        foreach pin [dict get $pins $layer] {
            lassign $pin x0 y0 x1 y1
            if {[$r xMax] > $x0 - $margin && [$r xMin] < $x1 + $margin && [$r yMax] > $y0 - $margin && [$r yMin] < $y1 + $margin} {
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }
    puts "fill shapes removed within 1 um of a pin: $removed"
}

source flow/scripts/final.tcl
