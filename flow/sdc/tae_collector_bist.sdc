# The BIST controller runs the SRAMs at core speed with the test controls low,
# so memory BIST is timed as functional mode.
source flow/sdc/tae_collector_func.sdc
