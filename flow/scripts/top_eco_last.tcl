# LAST ECO ROUND ON THE ROUTED TOP
# top_eco.tcl, with one step ahead of each round's repair: on every path
# within SETUP_MARGIN of failing, a logic gate whose output slew exceeds
# ECO_PATH_SLEW ns gets an ECO_PATH_BUFFER next to it, which then drives all
# the gate's loads. R33's last round left u_combiner.high_cross[33] to
# u_combiner.scaled_value[41] at -0.082 ns: a single-strength nand3 drives a
# 138 fF routed net 550 um to its register (1.52 ns, slew 1.88 ns, and 0.70
# ns of setup time at that slew), and repair, which judged the paths on
# estimates for the nets it changed, buffered the path elsewhere and lost
# its gain to the route. The step wraps repair_design, which each round
# calls first.
set ::eco_path_buffers 0
rename repair_design repair_design_stock
proc repair_design {args} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(SETUP_MARGIN)] {
        foreach pin [[$path_end path] pins] {
            if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
            if {[get_property $pin slew_max] <= $::env(ECO_PATH_SLEW)} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]
                || [$inst isBlock]} continue
            dict set drivers [get_full_name $pin] [list $pin $inst]
        }
    }
    set count 0
    dict for {name entry} $drivers {
        lassign $entry pin inst
        set slew [get_property $pin slew_max]
        set net [get_full_name [get_nets -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_PATH_BUFFER) -net $net \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_path_buffer_$::eco_path_buffers
        puts "eco path buffer $::eco_path_buffers after $name ([[$inst getMaster] getName]), slew [format %.3f $slew] ns"
        incr ::eco_path_buffers
        incr count
    }
    puts "eco path buffers this round: $count"
    repair_design_stock {*}$args
}

source flow/scripts/top_eco.tcl
