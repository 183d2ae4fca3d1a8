# TEST CONTROLS
# The tester holds test mode and scan enable high while it shifts the chains
# at 25 MHz. The raw reset then drives every register directly and is timed as
# a clocked input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set clock_period 40.0

source flow/sdc/tae_collector.sdc
