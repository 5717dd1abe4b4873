# CLOCKS
create_clock -name CLK -period 5.555 [get_ports clk]
create_clock -name HCLK -period 20.0 [get_ports hclk]

# The dividers are clock gates in cwbf_clkgen: one CLK_D2 gate at each group's
# tap, passing one CLK pulse in two, and CLK_D4 gates, two at the centre tap
# and one at each of the taps of the second CIC and the half-bands, passing
# one in four. Both
# divided clocks are high for one CLK high phase.
# The gate's only arc to GCLK is from CLK, so the timer traces their latency
# through the gate and never through the enable register: no -combinational
# master is needed on the gate output.
set d2_gates [get_pins -hierarchical *_d2_gate*/GCLK]
set d4_gates [get_pins -hierarchical *_d4_gate*/GCLK]
create_generated_clock -name CLK_D2 -source [get_ports clk] -edges {1 2 5} $d2_gates
create_generated_clock -name CLK_D4 -source [get_ports clk] -edges {1 2 9} $d4_gates

# The output stream's CLK_D4, forwarded with the stream.
set stream_gate [get_pins -hierarchical *u_stream_d4_gate*/GCLK]
create_generated_clock -name OUT_CLK -source $stream_gate -master_clock CLK_D4 -combinational [get_ports out_clk]

set_clock_uncertainty -setup 0.167 [get_clocks CLK]
set_clock_uncertainty -setup 0.333 [get_clocks CLK_D2]
set_clock_uncertainty -setup 0.667 [get_clocks {CLK_D4 OUT_CLK}]
set_clock_uncertainty -setup 0.6 [get_clocks HCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional: the dividers and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation and 1 in shift. Its switch between the
# two comes at the test clock, so no path from it is timed at CLK.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival CLK]
set clk_d2_outside [at_mean_arrival CLK_D2]
set clk_d4_outside [at_mean_arrival CLK_D4]
set hclk_outside [at_mean_arrival HCLK]

# Modulator bits, from the mean CLK arrival at the input registers.
set_input_delay {*}$clk_outside -max 2.5 [get_ports mod_bit*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports mod_bit*]

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 11.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 11.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Output stream, against the out_clk pin.
set stream_outputs [get_ports {out_valid out_i* out_q*}]
set_output_delay -clock OUT_CLK -max 10.0 $stream_outputs
set_output_delay -clock OUT_CLK -min 0.0 $stream_outputs
set_input_delay -clock OUT_CLK -max 10.0 [get_ports out_ready]
set_input_delay -clock OUT_CLK -min 0.0 [get_ports out_ready]

# Resets, test ports and scan ports at 20% of their clock's period. Chain
# 4g+c runs through group g's chain c (3 on CLK_D2). Chain 16 is on CLK, 17
# and 18 on CLK_D4, 19 on HCLK. The flow frees scan_en while it repairs
# hold, so the shift paths are repaired too.
set clk_inputs {rst_n test_mode scan_en}
set clk_outputs {}
set clk_d2_inputs {}
set clk_d2_outputs {}
for {set group 0} {$group < 4} {incr group} {
  foreach chain {0 1 2} {
    lappend clk_inputs "scan_in\[[expr {4 * $group + $chain}]\]"
    lappend clk_outputs "scan_out\[[expr {4 * $group + $chain}]\]"
  }
  lappend clk_d2_inputs "scan_in\[[expr {4 * $group + 3}]\]"
  lappend clk_d2_outputs "scan_out\[[expr {4 * $group + 3}]\]"
}
lappend clk_inputs {scan_in[16]}
lappend clk_outputs {scan_out[16]}

set_input_delay {*}$clk_outside -max 1.111 [get_ports $clk_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_inputs]
set_output_delay {*}$clk_outside -max 1.111 [get_ports $clk_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_outputs]
set_input_delay {*}$clk_d2_outside -max 2.222 [get_ports $clk_d2_inputs]
set_input_delay {*}$clk_d2_outside -min 0.0 [get_ports $clk_d2_inputs]
set_output_delay {*}$clk_d2_outside -max 2.222 [get_ports $clk_d2_outputs]
set_output_delay {*}$clk_d2_outside -min 0.0 [get_ports $clk_d2_outputs]
set_input_delay {*}$clk_d4_outside -max 4.444 [get_ports {scan_in[17] scan_in[18]}]
set_input_delay {*}$clk_d4_outside -min 0.0 [get_ports {scan_in[17] scan_in[18]}]
set_output_delay {*}$clk_d4_outside -max 4.444 [get_ports {scan_out[17] scan_out[18]}]
set_output_delay {*}$clk_d4_outside -min 0.0 [get_ports {scan_out[17] scan_out[18]}]
set_input_delay {*}$hclk_outside -max 4.0 [get_ports {hresetn scan_in[19]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {hresetn scan_in[19]}]
set_output_delay {*}$hclk_outside -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[19]}]

# CROSSINGS
# HCLK is asynchronous to the CLK family. Every path between them ends at a
# two-register synchronizer or at data that a synchronized handshake holds
# stable, so setup is bounded to one CLK period without clock latency, which
# keeps the data ahead of its qualifier, and hold is not timed.
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK]
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks HCLK]
