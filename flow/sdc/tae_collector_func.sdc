# TEST CONTROLS
# Both test controls are held low in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/tae_collector.sdc

# RESET
# The raw reset only reaches the reset synchronizer here. It is asserted
# asynchronously, so its paths are bounded rather than timed to the clock, and
# have no removal check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
