# MODE
# The flow reads this file alone, with scan_en and test_mode free so that shift
# paths get hold repair. Each sign-off mode sets sdc_mode and then sources it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
    # The tester drives clk, pclk and tck together from one 25 MHz source
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name pclk -period 40.0 [get_ports pclk]
    create_clock -name tck -period 40.0 [get_ports tck]
} else {
    create_clock -name clk -period 8.503 [get_ports clk]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    create_clock -name tck -period 100.0 [get_ports tck]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks {pclk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk tck}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$sdc_mode eq "shift"} {
    # Shift holds test mode and scan enable high for the whole load and unload
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode ne "flow"} {
    # Function and BIST run with the scan muxes and the reset bypasses off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.040 [get_ports {evt_data[*] evt_valid}]
set_load 0.020 [get_ports {prdata[*] pready pslverr tdo scan_out[*]}]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set tap_outside [at_mean_arrival tck]

# samples
set_input_delay {*}$core_outside -max 3.0 [get_ports {smp*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp*}]

# encoders
set_input_delay {*}$core_outside -max 3.8 [get_ports {enc_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {enc_*}]

# events
set_output_delay {*}$core_outside -max 4.25 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {evt_data[*] evt_valid}]
set_input_delay {*}$core_outside -max 4.25 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports evt_ready]

# APB
set_input_delay {*}$apb_outside -max 8.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {prdata[*] pready pslverr}]

# JTAG
# tdo leaves on the falling edge of tck, so its budget counts from the half period.
set_input_delay {*}$tap_outside -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# scan and test controls
set_input_delay {*}$core_outside -max 2.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
if {$sdc_mode eq "flow"} {
    # test_mode is static for a whole test, and every sign-off mode holds it by
    # case analysis. The flow leaves its reset-bypass paths untimed rather than
    # repair paths that never switch.
    set_false_path -from [get_ports test_mode]

    # scan_en toggles only under the tester's 40 ns clocks, and every sign-off
    # mode holds it by case analysis. Timed at the 8.503 ns period, its fanout
    # to every scan flop led each flow report and took the repair's effort, so
    # the flow drops its setup paths. Its hold paths and the shift paths from
    # Q to SI stay timed.
    set_false_path -setup -from [get_ports scan_en]
}

# RESETS
# Each reset asserts asynchronously and is released through a synchronizer in its
# own domain, so its path is bounded instead of timed against a clock edge.
# In shift the synchronizers are bypassed and each reset reaches its domain's
# registers straight from the port, driven by the tester from its common
# clock, so it is timed as a test input with the scan controls' budget, as the
# partition times its rst_n.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 2.0 [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
    set_input_delay {*}$apb_outside -max 2.0 [get_ports presetn]
    set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
    set_input_delay {*}$tap_outside -max 2.0 [get_ports trst_n]
    set_input_delay {*}$tap_outside -min 0.0 [get_ports trst_n]
} else {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]

    # Assertion is asynchronous, so there is no hold relation to any clock.
    set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
}

# CLOCK CROSSINGS
if {$sdc_mode ne "shift"} {
    # APB request and response FIFOs and the flush handshake cross between clk and
    # pclk through Gray pointers and synchronizers. Bound each crossing below the
    # faster period and drop hold, which has no meaning between unrelated clocks.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

    # BIST start and select cross from tck, and done and fail return, through
    # synchronizers. Bounded and without hold for the same reason.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

if {$sdc_mode eq "shift"} {
    # Shift holds every chained register on its scan input, so the first
    # register behind each crossing captures nothing at D. Under the tester's
    # common clock their hold would be timed against the other domain's tree.
    # Their scan inputs stay timed.
    set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_bridge.request_*/D u_bridge.u_request_sync.stage1*/D
        u_bridge.u_request_fifo.g_pointer_sync*.u_write_to_read.stage1*/D
        u_bridge.u_response_fifo.g_pointer_sync*.u_read_to_write.stage1*/D}]
    set_false_path -hold -from [get_clocks clk] -to [get_pins {u_bridge.prdata*/D u_bridge.pslverr*/D
        u_bridge.u_acknowledge_sync.stage1*/D u_bridge.u_core_down_sync.stage1*/D
        u_bridge.u_request_fifo.g_pointer_sync*.u_read_to_write.stage1*/D
        u_bridge.u_response_fifo.g_pointer_sync*.u_write_to_read.stage1*/D}]
    set_false_path -hold -from [get_clocks tck] -to [get_pins {u_bist_gate.u_start_sync.stage1*/D u_bist_gate.select*/D}]
    set_false_path -hold -from [get_clocks clk] -to [get_pins {u_tap.data_shift*/D u_tap.g_done_sync*.u_done_sync.stage1*/D}]
}
