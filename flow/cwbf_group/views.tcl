source [file join [file dirname [info script]] common.tcl]

# CORNER
# One session per corner. With several corners loaded, write_timing_model
# gives every view the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set corner_libs [dict create \
  slow    [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/lib/${sram}_typ_1p20V_25C.lib] \
  fast    [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# Written out resolved, with the reference pins of the port budgets named, so
# that the block SDC reads without the sign-off command's sdc.tcl.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $build/6_final_$corner.spef
  read_sdc $root/constraints/cwbf_group/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/cwbf_group_$mode.sdc
  puts "group views: $mode constraints"
  exit
}

# CONSTRAINTS WITHOUT INPUT DRIVERS OR DERATES
# write_timing_model folds a port's driving cell into every arc from it, and it
# would fold the group's on-chip variation derates into the arcs, on which the
# top applies its own.
set source [open $func_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build/objects/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_spef $build/6_final_$corner.spef
read_sdc $build/objects/views_$corner.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
# The clock ports' source latency belongs to the top, so it stays out of the arcs.
set_clock_latency -source 0 [all_clocks]

# write_timing_model writes arcs that are scalar in the slew at the view's
# input pins, and in the top that slew is far from ideal: the group clock gate
# (sg13g2_slgcp_1, the kit's only size) drives the CLK pin at 0.26 ns (slow
# corner, run 18), and the data inputs see 0 to 0.8 ns; in a read-back trial on
# run 18 the scalar view was off by up to 0.18 ns. The model is written
# once for each pair of a clock-pin slew and a data-pin slew on the grid below,
# and merge_view.py joins the models into tables over those slews: clock to
# output by clock-pin slew and load, setup and hold by data-pin and clock-pin
# slew. The base model gives the clock tree path, which stays scalar, at the
# clock-pin slew that the top gave in run 18 (the mean over the four instances
# at the group's first clock buffers in flat timing: CLK 0.255 to 0.261 ns
# slow, 0.172 to 0.175 typical, 0.116 to 0.118 fast; CLK_D2 0.038 to 0.044,
# 0.024 to 0.027, 0.016 to 0.018) and at the data inputs' median slew there.
set clock_ports {clk clk_d2}
set data_ports {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}
set clock_slews {0.01 0.05 0.1 0.2 0.3 0.45 0.7}
set data_slews {0.01 0.05 0.1 0.2 0.35 0.6 1.0}
set base_slews [dict create \
  slow    {clk 0.258 clk_d2 0.041 data 0.097} \
  typical {clk 0.173 clk_d2 0.025 data 0.060} \
  fast    {clk 0.117 clk_d2 0.016 data 0.038}]
set grid $build/objects/view_grid_$corner
file delete -force $grid
file mkdir $grid
set base [dict get $base_slews $corner]
set_input_transition [dict get $base clk] [get_ports clk]
set_input_transition [dict get $base clk_d2] [get_ports clk_d2]
set_input_transition [dict get $base data] $data_ports
write_timing_model -library_name cwbf_group_$corner -cell_name cwbf_group $grid/base.lib
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_input_transition $data_slew $data_ports
    write_timing_model -library_name cwbf_group_$corner -cell_name cwbf_group $grid/c${clock_slew}_d${data_slew}.lib
  }
}

# CLOCK TO OUTPUT, MEASURED
# write_timing_model's clock-to-output tables rise too steeply with the load
# (1.27 against 0.96 ns/pF on beam_sum[3] at the slow corner), which left the
# view up to 0.09 ns late on a long top net in the read-back trial on run 18. The arrival and slew at each output
# port are read here for each clock-pin slew and each load of the models' load
# axis, and merge_view.py puts them in place of the model's tables. (Below
# about 0.03 pF the port's load did not move the arrival in this session, seen
# on beam_sum[5] at the slow corner, so the tables are flat there.)
set loads {0.00100 0.09360 0.15600 0.25920 0.43200 0.72000 1.20000}
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] $clock
  }
}
set measured [open $grid/outputs.tsv w]
puts $measured [join {port clock clock_slew load edge arrival_ns slew_ns} "\t"]
set_input_transition [dict get $base data] $data_ports
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach port [all_outputs] {
    foreach load $loads {
      set_load $load $port
      foreach clock_port $clock_ports {
        set clock [dict get $port_clocks $clock_port]
        foreach edge {rise fall} {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay max]
          if {[llength $ends] == 0} continue
          set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
          set slew [get_property $port slew_max_$edge]
          puts $measured [join [list [get_name $port] $clock_port $clock_slew $load $edge \
            [format %.5f $arrival] [format %.5f $slew]] "\t"]
        }
      }
    }
  }
}
close $measured
puts [exec python3 $flow_dir/merge_view.py --grid $grid --clock-slews $clock_slews --data-slews $data_slews \
  --base-slews $base --out $views/cwbf_group_$corner.lib]
file copy -force $build/6_final_$corner.spef $views/cwbf_group_$corner.spef

# ABSTRACT, NETLIST AND LAYOUT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/cwbf_group.lef
  write_verilog $views/cwbf_group.v
  file copy -force $build/6_final.gds $views/cwbf_group.gds
}
puts "group views: $corner"
