# CLOCKS
# In shift the top's gates pass every CLK pulse, so both ports carry CLK's
# waveform at the shift period.
create_clock -name CLK -period 40.0 [get_ports clk]
create_clock -name CLK_D2 -period 40.0 -waveform {0 20.0} [get_ports clk_d2]

set_clock_uncertainty -setup 1.2 [get_clocks {CLK CLK_D2}]
set_clock_uncertainty -hold 0.05 [get_clocks {CLK CLK_D2}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift: every scan flop takes its scan input and every functional clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port at 20% of the shift period, against the clock of the logic behind it.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival CLK]
set clk_d2_outside [at_mean_arrival CLK_D2]

set clk_inputs [get_ports {rst_n mod_bit* cfg_valid cfg_write cfg_apply cfg_addr* cfg_wdata* test_mode scan_en scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {cfg_rdata* beam_sum* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_outside -max 8.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 8.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

set_input_delay {*}$clk_d2_outside -max 8.0 [get_ports {scan_in[3]}]
set_input_delay {*}$clk_d2_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$clk_d2_outside -max 8.0 [get_ports {scan_out[3]}]
set_output_delay {*}$clk_d2_outside -min 0.0 [get_ports {scan_out[3]}]
