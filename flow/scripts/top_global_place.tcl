source flow/scripts/top_load.tcl

# GLOBAL PLACEMENT
# With hard keep-outs, placement stalled at an overflow of 0.75 with timing
# weights, and TOP_PLACE_TIMING can turn them off.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# Synthesis buffers go before placement. Repair buffers what the layout needs.
remove_buffers
set place_args {}
if {$::env(TOP_PLACE_TIMING)} {
    lappend place_args -timing_driven
}
global_placement -density $::env(TOP_PLACE_DENSITY) {*}$place_args

# SPARES
source flow/scripts/spares.tcl

# KEEP-OUTS AFTER PLACEMENT
# With TOP_KEEPOUT place, the keep-outs turn soft, so that later buffers can
# stand in the channels and margins. The notch, the rows above the SRAMs and
# the margin above the column stay closed. Until R29 the upper channel and the
# west margin above it stayed closed too, since they lie above half the
# height: the APB and test nets then crossed the upper channel's 1.66 mm with
# every buffer at its west mouth, where the detailed route left 264 of R26's
# 277 violations.
if {$::env(TOP_KEEPOUT) eq "place"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {[$die yMax] / 2}]
    set half_width [expr {[$die xMax] / 2}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] >= $half_width || [$box yMax] == $middle || ([$box yMax] == [$die yMax] && [$box xMin] > 0)} continue
        $blockage setSoft
    }
    source flow/scripts/top_channel_spares.tcl
}

write_db $::env(TOP_OUT)
