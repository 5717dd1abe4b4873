# CLOCKS
create_clock -name CLK -period 5.555 [get_ports clk]

# The top divides CLK with a clock gate at this group's tap, outside the block,
# so CLK_D2 arrives on its own port and is a plain clock here. It keeps the
# top's origin and waveform: it rises on every other rising edge of CLK and is
# high for one CLK high phase.
create_clock -name CLK_D2 -period 11.11 -waveform {0 2.7775} [get_ports clk_d2]

set_clock_uncertainty -setup 0.167 [get_clocks CLK]
set_clock_uncertainty -setup 0.333 [get_clocks CLK_D2]
set_clock_uncertainty -hold 0.05 [get_clocks {CLK CLK_D2}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival CLK]
set clk_d2_outside [at_mean_arrival CLK_D2]

# Modulator bits: the top's 2.5 ns at its south pins, plus 0.3 ns for its input
# buffer and the short wire from the die edge to this group's south pins.
set_input_delay {*}$clk_outside -max 2.8 [get_ports mod_bit*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports mod_bit*]

# Configuration bus, registered in the top: clock-to-Q 0.3 ns and up to 1.2 mm of
# repeated wire (1.1 ns) at the slow corner, rounded up to 2.5 ns. The read data
# has the same wire, a four-way group select and the register setup ahead of it.
set_input_delay {*}$clk_outside -max 2.5 [get_ports {cfg_valid cfg_write cfg_apply cfg_addr* cfg_wdata*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_apply cfg_addr* cfg_wdata*}]
set_output_delay {*}$clk_outside -max 2.5 [get_ports cfg_rdata*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports cfg_rdata*]

# Group sum into the top's sum register, single cycle. The top needs 1.1 ns for
# 1.5 mm of wire in three repeated segments, 1.65 ns for the four-input 6-bit
# add, 0.2 ns setup and 0.17 ns uncertainty, all at the slow corner with the
# late derate: 3.1 ns. With 0.7 ns kept for skew between the two registers and
# for detours, the top takes 3.8 ns and the group keeps 1.6 ns after its
# uncertainty for clock-to-Q and the output buffer.
set_output_delay {*}$clk_outside -max 3.8 [get_ports beam_sum*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports beam_sum*]

# Reset from the group's own release register in the top, through the scan
# bypass and up to 1 mm of wire.
set_input_delay {*}$clk_outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]

# Test ports at 20% of the period of the clock their chain runs on. scan_en
# stays free here, so the flow repairs the shift paths too.
set_input_delay {*}$clk_outside -max 1.111 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$clk_outside -max 1.111 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_d2_outside -max 2.222 [get_ports {scan_in[3]}]
set_input_delay {*}$clk_d2_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$clk_d2_outside -max 2.222 [get_ports {scan_out[3]}]
set_output_delay {*}$clk_d2_outside -min 0.0 [get_ports {scan_out[3]}]
