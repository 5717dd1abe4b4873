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

# CONSTRAINTS WITHOUT INPUT DRIVERS
# write_timing_model folds a port's driving cell into every arc from it. The
# check step launches every input from its capturing clock at 0 ns, and the
# port budgets' reference pins could not be unset in the session, so it reads
# the constraints without port delays and without uncertainty.
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "model"}]
set dropped [expr {$step eq "checks" ? {set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty}
                                     : {set_driving_cell}}]
set source [open $func_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build/objects/views_${step}_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp "^\\s*($dropped)\\M" $line]} {
    puts $filtered $line
  }
}
close $filtered
read_spef $build/6_final_$corner.spef
read_sdc $build/objects/views_${step}_$corner.sdc
set_propagated_clock [all_clocks]

# The clock ports' source latency belongs to the top, so it stays out of the arcs.
set_clock_latency -source 0 [all_clocks]

# SLEW GRID
# write_timing_model writes arcs that are scalar in the slew at the view's
# input pins, and in the top that slew is far from ideal: the group clock gate
# (sg13g2_slgcp_1, the kit's only size) drives the CLK pin at 0.26 ns (slow
# corner, run 18), and the data inputs see 0 to 0.8 ns; in a read-back trial
# on run 18 the scalar view was off by up to 0.18 ns. The model is written
# once for each pair of a clock-pin slew and a data-pin slew on the grid
# below, the checks and the clock-to-output arcs are measured on it, and
# merge_view.py joins them into tables over those slews. The clock tree paths
# are tables over the clock-pin slew too, taken from each model's own paths,
# because the clock-pin slew moves with the top's tree (a clock buffer after
# a group's clock gate, for one) and a path at one slew goes stale. The base
# model is written at the slews that the top gave in run 18 (the mean over
# the four instances at the group's first clock buffers in flat timing: CLK
# 0.255 to 0.261 ns slow, 0.172 to 0.175 typical, 0.116 to 0.118 fast; CLK_D2
# 0.038 to 0.044, 0.024 to 0.027, 0.016 to 0.018, and the data inputs' median
# slew there). merge_view.py takes the view's structure from it and reads the
# tree tables at its slews against its own paths.
set clock_ports {clk clk_d2}
set data_ports {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] $clock
  }
}
set clock_slews {0.01 0.05 0.1 0.2 0.3 0.45 0.7}
set data_slews {0.01 0.05 0.1 0.2 0.35 0.6 1.0}
set base_slews [dict create \
  slow    {clk 0.258 clk_d2 0.041 data 0.097} \
  typical {clk 0.173 clk_d2 0.025 data 0.060} \
  fast    {clk 0.117 clk_d2 0.016 data 0.038}]
set base [dict get $base_slews $corner]
set grid $build/objects/view_grid_$corner

# SETUP AND HOLD, MEASURED
# write_timing_model leaves the derates out of its setup and hold arcs, and the
# top applies none to a check arc, so the group's on-chip variation would be
# lost at its inputs (0.11 ns of setup on average at the slow corner, in a
# read-back trial on run 18 with the top's derates). The checks are read here
# with the group's derates instead, for each pair of slews on the grid. Each
# input is launched at 0 ns from its capturing clock, whose paths to the other
# clock are cut, so that a port's setup slack is the clock's period less the
# setup arc and its hold slack the hold arc negated. Uncertainty is left out,
# since the top adds its own at the check.
if {$step eq "checks"} {
  set checks [open $grid/checks.tsv w]
  puts $checks [join {port clock clock_slew data_slew check edge value_ns} "\t"]
  foreach clock_port $clock_ports {
    set clock [dict get $port_clocks $clock_port]
    set period [get_property $clock period]
    unset_input_delay $data_ports
    set_input_delay 0 -clock $clock $data_ports
    foreach other [all_clocks] {
      if {[get_name $other] ne [get_name $clock]} {
        set_false_path -from $clock -to $other
      }
    }
    foreach clock_slew $clock_slews {
      foreach data_slew $data_slews {
        set_input_transition $clock_slew [get_ports $clock_ports]
        set_input_transition $data_slew $data_ports
        foreach port $data_ports {
          foreach side {max min} check {setup hold} {
            foreach edge {rise fall} {
              set slack [get_property $port slack_${side}_$edge]
              if {![string is double -strict $slack] || abs($slack) > 1e6} continue
              set value [expr {$side eq "max" ? $period - $slack : -$slack}]
              puts $checks [join [list [get_name $port] $clock_port $clock_slew $data_slew $check $edge \
                [format %.5f $value]] "\t"]
            }
          }
        }
      }
    }
  }
  close $checks
  puts "group views: $corner setup and hold"
  exit
}

# MODELS
file delete -force $grid
file mkdir $grid
set axes [open $grid/grid.txt w]
puts $axes "clock_slews $clock_slews"
puts $axes "data_slews $data_slews"
puts $axes "base_slews $base"
close $axes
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
# With write_timing_model's own clock-to-output tables and output pin
# capacitance, the view was up to 0.1 ns late in a read-back trial on run 18.
# The arrival and slew at each output port are read here instead, for each
# clock-pin slew and each load of the models' load axis, and the view's
# output pins carry no capacitance. The top derates these arcs as cell
# delays, so they are measured without the group's derates; the setup and
# hold arcs keep them. The clock tree paths are nominal, because
# write_timing_model leaves the derates out of them as it does out of its
# checks. They are kept so, since the top's flow adds them to the mean of its
# early and late arrivals (read back in run 22's top: nominal paths times the
# top's 5% derates agree with flat timing within 2 ps, slow).
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set loads {0.00100 0.09360 0.15600 0.25920 0.43200 0.72000 1.20000}
# The timer takes the larger of a port's load and the net's own extracted
# capacitance, not their sum: scan_out[3], with 0.116 pF of wire inside the
# group, did not move from 0 to 0.12 pF of port load. Each load is therefore
# set on top of the wire, as write_timing_model gives it for the output pin.
set source [open $grid/base.lib]
set wire_capacitance {}
foreach {match name capacitance} [regexp -all -inline \
    {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} [read $source]] {
  dict set wire_capacitance $name $capacitance
}
close $source
set measured [open $grid/outputs.tsv w]
puts $measured [join {port clock clock_slew load edge arrival_ns slew_ns} "\t"]
set_input_transition [dict get $base data] $data_ports
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach port [all_outputs] {
    foreach load $loads {
      if {![dict exists $wire_capacitance [get_name $port]]} {
        error "no output pin [get_name $port] in $grid/base.lib"
      }
      set_load [expr {$load + [dict get $wire_capacitance [get_name $port]]}] $port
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
file copy -force $build/6_final_$corner.spef $views/cwbf_group_$corner.spef

# ABSTRACT, NETLIST AND LAYOUT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/cwbf_group.lef
  write_verilog $views/cwbf_group.v
  file copy -force $build/6_final.gds $views/cwbf_group.gds
}
puts "group views: $corner models"
