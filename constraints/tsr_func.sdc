# CLOCKS
# A level for a faster fabric gives clk_core's period in TSR_CORE_PERIOD (speed grade E, 6.6667 ns).
set core_period 7.2727
if {[info exists ::env(TSR_CORE_PERIOD)]} {
    set core_period $::env(TSR_CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period 31.25 [get_ports clk_fe]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.8 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

# MODE
# Functional mode: no shifting, so every scan flop takes its functional data and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in circuit, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]

# samples
set_input_delay {*}$fe_outside -max 14.0 [get_ports {fe_data[*] fe_valid}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {fe_data[*] fe_valid}]

# commands
set_input_delay {*}$core_outside -max 2.9 [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast}]
set_output_delay {*}$core_outside -max 3.3 [get_ports cmd_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_tready]

# records
set_input_delay {*}$core_outside -max 2.9 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 3.3 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]

# capture bus
set_input_delay {*}$core_outside -max 3.6 [get_ports {cap_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cap_in[*]}]
set_output_delay {*}$core_outside -max 3.6 [get_ports {cap_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cap_out[*]}]

# scan, with the commands' budgets, as the scan pins sit beside them and carry nothing in this mode
set_input_delay {*}$core_outside -max 2.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fe_outside -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fe_outside -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously and are released through a reset synchronizer in each domain. The zero input
# delay only names the clock of each pin for check_setup. The bounds below take the place of its checks.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_outside 0.0 [get_ports rst_fe_n]
# An asynchronous reset has no hold relation to either clock. Its delay to every synchronizer, including the
# front-end reset's synchronizer in clk_core, is bounded to one clk_core period instead.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

# CROSSINGS
# Only the Gray sample count passes from clk_fe to clk_core, into two-stage synchronizers. Its bits must arrive
# within one clk_core period of each other, so the delay is bounded without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
