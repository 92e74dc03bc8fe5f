# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.8 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

# MODE
# Shift mode: every scan flop takes its chain input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers pass the reset pins straight through, so the tester controls every reset.
set_case_analysis 1 [get_ports test_mode]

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

# scan, a quarter of the shift period on each side
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fe_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fe_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[7]}]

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

# RESETS
# In test mode the resets bypass their synchronizers and reach every flop. The tester holds them inactive while
# it shifts and changes them only between shifts. Their pins are named to a clock for check_setup only.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_outside 0.0 [get_ports rst_fe_n]
# The reset trees have no hold relation to the shift clocks. Their delay to every flop is bounded to half the
# shift period instead.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
# The reset trees have no hold relation to the shift clocks.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

# CROSSINGS
set core_period 7.2727
if {[info exists ::env(TSR_CORE_PERIOD)]} {
    set core_period $::env(TSR_CORE_PERIOD)
}
# Shifting never passes data between the clocks, because chain 7 holds every clk_fe flop and no other. The Gray
# count still reaches its synchronizers in clk_core, and is bounded as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
