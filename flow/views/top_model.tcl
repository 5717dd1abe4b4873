# FLAT DESIGN
# Both levels' netlists with their extracted parasitics, so that the top's
# view rests on no group view.
source [file join [file dirname [info script]] corner.tcl]
source scripts/flat_design.tcl

# CONSTRAINTS WITHOUT INPUT DRIVERS
set clock_tree_built 1
write_sdc_without_drivers [need_file $::env(TOP_SDC)] $::env(WORK_DIR)/cwbf_top_model_$corner.sdc
read_sdc $::env(WORK_DIR)/cwbf_top_model_$corner.sdc
set_propagated_clock [all_clocks]

# DIVIDED CLOCKS
# write_timing_model relates arcs only to clocks defined on ports, and drops
# every path of a clock created inside the block. The divided and forwarded
# clocks are therefore removed, so that CLK passes the divider gates and the
# registers behind them get arcs on clk. Their edges are CLK's rising edges.
foreach clock {OUT_CLK CLK_D4 CLK_D2} {
  delete_generated_clock [get_clocks $clock]
}

# TIMING VIEW
# The clock ports' source latency belongs to the chip, so it stays out of the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cwbf_top_$::env(VIEW_CORNER) -cell_name cwbf_top $::env(VIEW_LIB)
puts "top views: $::env(VIEW_CORNER) timing model from the flat netlists"
