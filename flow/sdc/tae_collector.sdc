# CLOCK
# The shift mode sets its own period before it reads this file.
if {![info exists clock_period]} {
    set clock_period 8.503
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# The abstract's timing views are written with port_driver empty, because the
# timing model would count a driving cell into every arc.
if {![info exists port_driver]} {
    set port_driver sg13g2_buf_2
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
    set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
}
set_load 0.02 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples
set_input_delay {*}$outside -max 4.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_valid}]

# angle stamp and row operation
set_input_delay {*}$outside -max 3.0 [get_ports {ang_cross ang_skip ang_bin[*] ang_weight[*] trk_op[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ang_cross ang_skip ang_bin[*] ang_weight[*] trk_op[*]}]

# configuration bus
set_input_delay {*}$outside -max 3.0 [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# finished bins
set_output_delay {*}$outside -max 3.0 [get_ports {bin_valid bin_index[*] bin_value[*] smp_missed}]
set_output_delay {*}$outside -min 0.0 [get_ports {bin_valid bin_index[*] bin_value[*] smp_missed}]

# memory BIST
set_input_delay {*}$outside -max 3.0 [get_ports {mbist_start mbist_select[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {mbist_start mbist_select[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail[*]}]

# reset and test controls
set_input_delay {*}$outside -max 3.0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
