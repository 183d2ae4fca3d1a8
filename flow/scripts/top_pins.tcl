source flow/scripts/top_ports.tcl
read_db $::env(TOP_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
foreach name {u_col0 u_col1 u_col2 u_col3} {
    set box [[$block findInst $name] getBBox]
    dict set edges $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# PIN GROUPS
# Pins on an upright edge stand in pairs, Metal3 and Metal5 on one horizontal
# track. Pins on a level edge use every second Metal4 track. Each pin reaches
# 1 um in from its edge.
proc place_group {names edge along from} {
    set track [expr {$edge in {west notch_west} ? 0.42 : 0.96}]
    set first [expr {ceil($from / $track) * $track}]
    set index 0
    foreach name $names {
        if {$edge in {west notch_west}} {
            set offset [expr {$first + ($index / 2) * $track}]
            set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
            set location [list [expr {$along + ($edge eq "west" ? 0.5 : -0.5)}] $offset]
            set size {1.0 0.2}
        } else {
            set offset [expr {$first + $index * $track}]
            set layer Metal4
            set location [list $offset [expr {$along + ($edge eq "south" ? 0.5 : -0.5)}]]
            set size {0.2 1.0}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc group_span {names edge} {
    set track [expr {$edge in {west notch_west} ? 0.42 : 0.96}]
    set count [expr {$edge in {west notch_west} ? ([llength $names] + 1) / 2 : [llength $names]}]
    return [expr {$count * $track}]
}

proc pin_centre {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [expr {[ord::dbu_to_microns 1] * $sum / $count}]
}

# WEST EDGE
# Each channel of the west column takes one group at its mouth.
set lower [group_ports $block [channel_patterns $port_groups $lower_channel]]
set lower_middle [expr {([lindex [dict get $edges u_col1] 3] + [lindex [dict get $edges u_col2] 1]) / 2.0}]
place_group $lower west 0.0 [expr {$lower_middle - [group_span $lower west] / 2.0}]

set upper [group_ports $block [channel_patterns $port_groups $upper_channel]]
set upper_middle [expr {([lindex [dict get $edges u_col2] 3] + [lindex [dict get $edges u_col3] 1]) / 2.0}]
place_group $upper west 0.0 [expr {$upper_middle - [group_span $upper west] / 2.0}]

# SOUTH EDGE
# Events leave down the gap east of u_col0, centred in it.
set events [group_ports $block [lindex [dict get $port_groups events] 1]]
set east_gap_middle [expr {([lindex [dict get $edges u_col0] 2] + $width) / 2.0}]
place_group $events south 0.0 [expr {$east_gap_middle - [group_span $events south] / 2.0}]

# NOTCH EDGES
# Collector 1 enters at the west end of the notch's south-facing edge and
# collector 0 above u_col0's pin group. Collector 3 enters level with u_col3's pin
# group and collector 2 at the foot of the west-facing edge, nearest u_col2.
set samples1 [group_ports $block {smp1_*}]
place_group $samples1 notch_south $half_height [expr {$half_width + 10.0}]
set samples0 [group_ports $block {smp0_*}]
set south_pins [lindex [dict get $edges u_col0] 2]
place_group $samples0 notch_south $half_height [expr {$south_pins - 10.0 - [group_span $samples0 notch_south]}]
set samples3 [group_ports $block {smp3_*}]
set third_pins [pin_centre [$block findInst u_col3]]
place_group $samples3 notch_west $half_width [expr {$third_pins - [group_span $samples3 notch_west] / 2.0}]
set samples2 [group_ports $block {smp2_*}]
place_group $samples2 notch_west $half_width [expr {$half_height + 10.0}]

# UNPLACED PORTS
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports outside every group: $missing"
}

write_db $::env(TOP_OUT)
