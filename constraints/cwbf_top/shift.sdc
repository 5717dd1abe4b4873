# CLOCKS
# In shift the dividers are bypassed and every gate in cwbf_clkgen passes each
# CLK pulse, so CLK reaches every group and the CLK_D4 logic unchanged.
create_clock -name CLK -period 40.0 [get_ports clk]
create_clock -name HCLK -period 40.0 [get_ports hclk]

# out_clk carries CLK in shift. The stream is not timed in this mode, but its
# ports keep their 20% budget against the pin.
set stream_gate [get_pins -hierarchical *u_stream_d4_gate*/GCLK]
create_generated_clock -name OUT_CLK -source $stream_gate -master_clock CLK -combinational [get_ports out_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift: dividers and reset synchronizers bypassed, every scan flop on its
# scan input, every functional clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port at 20% of the shift period. Chain 19 and the AHB-Lite ports are on HCLK.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival CLK]
set hclk_outside [at_mean_arrival HCLK]

set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[19]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[19]}]
set_input_delay {*}$hclk_outside -max 8.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 8.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

set clk_inputs {rst_n mod_bit* test_mode scan_en}
set clk_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_inputs "scan_in\[$chain\]"
  lappend clk_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 8.0 [get_ports $clk_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_inputs]
set_output_delay {*}$clk_outside -max 8.0 [get_ports $clk_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_outputs]

set stream_outputs [get_ports {out_valid out_i* out_q*}]
set_output_delay -clock OUT_CLK -max 8.0 $stream_outputs
set_output_delay -clock OUT_CLK -min 0.0 $stream_outputs
set_input_delay -clock OUT_CLK -max 8.0 [get_ports out_ready]
set_input_delay -clock OUT_CLK -min 0.0 [get_ports out_ready]

# CROSSINGS
# HCLK stays asynchronous to CLK in shift. No chain crosses, so the only paths
# between them are the functional crossings, bounded as in functional mode.
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK]
set_max_delay 5.555 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks HCLK]
