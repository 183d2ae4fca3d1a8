set port_driver ""    ;# the timing model would count a driving cell into every arc
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_routing_layers -signal Metal2-Metal5
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
# Each session loads one corner, because with several loaded every view takes
# the slow corner's clock-to-output. The clock tree's latency inside the
# partition stays in the arcs, so the top's tree allows for it.
set corner [lindex $::env(FLOW_CORNERS) 0]
write_timing_model -library_name tae_collector_$corner -cell_name tae_collector \
    $::env(FLOW_ABSTRACT)/tae_collector_$corner.lib

# LEF
# write_abstract_lef gives the pins no antenna figures, so the parent's check
# would leave them out. lef_antenna.py adds each signal pin's gate and
# diffusion area inside the block, and its net's metal area on each layer,
# which the kit's cumulative antenna ratios need.
if {[info exists ::env(FLOW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
    set nets [file rootname $::env(FLOW_LEF)]_antenna.def
    write_def $nets
    puts [exec python3 flow/scripts/lef_antenna.py $::env(FLOW_LEF) $nets \
        $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef $::env(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
        {*}[lmap sram $::env(FLOW_SRAMS) { string cat $::env(FLOW_SRAM_DIR)/lef/$sram.lef }]]
}
