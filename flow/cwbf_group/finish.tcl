source [file join [file dirname [info script]] common.tcl]

read_stage 6_2_route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# FINAL DATABASE
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast corners take the
# capacitance 12% higher and lower, the spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
set source [open $build/6_final.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 typical 1.0 fast 0.88} {
  set sink [open $build/6_final_$corner.spef w]
  puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $sink
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# CLK_D2 OFFSET
# With the clock pins driven as the top drives them. The window is a budget
# of the specification, so the stage stops outside it.
set_driving_cell -lib_cell $clock_pin_driver -pin X [get_ports {clk clk_d2}]
lassign $clk_d2_offset offset_least offset_most
foreach corner {slow fast} {
  set offset [crossing_offset $corner]
  puts [format "CLK_D2 after CLK at the read-side crossing, %s, clock pins on %s: %.3f ns" $corner \
    $clock_pin_driver $offset]
  if {$offset < $offset_least || $offset > $offset_most} {
    error [format "CLK_D2 arrives %.3f ns after CLK at the read-side crossing at the %s corner, outside %.2f to %.2f ns" \
      $offset $corner $offset_least $offset_most]
  }
}
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]

# EARLY OUTPUT PORTS
# Left out of hold repair on estimates, so judged here; the stage stops
# under the port margin.
check_early_port_hold

# REPORTS
report_cells
report_hold_buffers
report_clock_arrivals
foreach corner {slow fast} {
  report_clock_slack $corner
  report_clock_slack $corner min
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $build/reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $build/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt

# PICTURE
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png
