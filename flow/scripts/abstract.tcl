set port_driver ""    ;# the timing model would count a driving cell into every arc
source flow/scripts/load.tcl
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement

# TIMING VIEW
# Each session loads one corner, because with several loaded every view takes
# the slow corner's clock-to-output.
set corner [lindex $::env(FLOW_CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tae_collector_$corner -cell_name tae_collector \
    $::env(FLOW_ABSTRACT)/tae_collector_$corner.lib

# LEF
if {[info exists ::env(FLOW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
