source flow/scripts/top_load.tcl

# GLOBAL PLACEMENT
# Timing-driven. The channels' soft blockages keep logic off the partitions'
# interfaces.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# Synthesis buffers go before placement. Repair buffers what the layout needs.
remove_buffers
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

write_db $::env(TOP_OUT)
