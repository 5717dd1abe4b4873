# GROUP VIEWS READ BACK INSIDE THE TOP
# One sta session of one mode at one corner. With VIEW_SESSION = view, the
# top's final netlist is timed with each group as its Liberty view (the file
# that the top's sign-off configuration names); with VIEW_SESSION = flat, both
# levels' netlists and parasitics are read flat (scripts/flat_design.tcl).
#
# For each of the four group instances, each group pin except the clocks and
# each of the mode's clocks at the group (CLK, and CLK_D2 in functional mode),
# the worst setup and the worst hold path through the pin is found, for a rise
# and for a fall at the pin, and the boundary point on the top's side of the
# pin is read from it:
#   output pin: the arrival at the first top pin after the group (the load),
#   input pin:  at the last top pin before it (the driver), the delay from the
#               path's start, which moves with the view's pin capacitance, and
#               the required time, the arrival plus the path's setup slack
#               (minus its hold slack).
# The arrival at a driver is not compared itself: where a path starts at a top
# input, its launch follows the top's port budget, whose reference register is
# another one when the groups' registers are hidden behind their views.
# These points are leaf pins of the top's netlist in both sessions, so the two
# tables compare the view's clock-to-output and setup/hold arcs and its pin
# capacitances against the group's own cells and wires.
#
# For each instance and each of the mode's clocks, the earliest and the
# latest latency of the group's registers on that clock are read too:
#   view session: the arrival at each group clock pin that the clock reaches,
#                 early and late, plus the view's min and max clock tree path
#                 at that pin's early and late slew (view_latency, as the
#                 top's flow reads the view), times the top's early and late
#                 derate;
#   flat session: the earliest and latest arrival at the clock pins of the
#                 instance's registers and SRAMs on that clock.
# Both count from the clock's edge. The top's derates stay as its SDC sets
# them, as in sign-off. The table is written to BOUNDARY_TABLE.

suppress_msg 1010

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

set session $::env(VIEW_SESSION)
set corner $::env(CORNER)
set mode $::env(MODE)
set table_file $::env(BOUNDARY_TABLE)

if {$session eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$session eq "view"} {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  read_liberty [need_file $kit/sg13g2_stdcell_$corner.lib]
  read_liberty [need_file $::env(GROUP_VIEW_LIB)]
  set top_netlist [need_file $::env(TOP_DIR)/layout/final.v]
  read_verilog $top_netlist
  link_design -no_black_boxes cwbf_top
  set group_instances [lsort [lmap instance [get_cells -filter "ref_name == cwbf_group" *] {get_full_name $instance}]]
  if {[llength $group_instances] != 4} {
    error "expected four cwbf_group instances in cwbf_top, found [llength $group_instances]"
  }
  if {[sta::Instance_liberty_cell [get_cells [lindex $group_instances 0]]] eq "NULL"} {
    error "cwbf_group has no Liberty view"
  }
  read_spef [need_file $::env(TOP_DIR)/parasitics/$corner.spef]
} else {
  error "VIEW_SESSION must be view or flat, not $session"
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc [need_file constraints/cwbf_top/$mode.sdc]
set_propagated_clock [all_clocks]

# CLOCK PINS
# The group's ports that carry a clock are the ends of the top's tree, not
# data pins: they are taken from the view, where the clocks reach them.
set clock_ports {clk clk_d2}

# GROUP PINS
# Each session takes the pins of its own cell: the view's in one, the group
# netlist's ports in the other. A pin missing from one session shows as a row
# in one table only.
proc group_pin_names {instance} {
  set names {}
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    lappend names [list $name $direction]
  }
  return [lsort -index 0 $names]
}

# BOUNDARY POINT
# Walks the path's points: for an output pin, the first point after the last
# point inside the instance; for an input pin, the last point before the
# first point inside it.
proc boundary_point {points instance direction} {
  set prefix "$instance/"
  set names [lmap point $points {get_full_name [get_property $point pin]}]
  set inside [lsearch -all -glob $names "$prefix*"]
  if {[llength $inside] == 0} {
    return {}
  }
  if {$direction eq "output"} {
    set index [expr {[lindex $inside end] + 1}]
  } else {
    set index [expr {[lindex $inside 0] - 1}]
  }
  if {$index < 0 || $index >= [llength $points]} {
    return {}
  }
  return [lindex $points $index]
}

# The mode's clocks at the groups' clock pins: CLK and CLK_D2 in functional
# mode, CLK alone in shift mode, where the dividers are bypassed.
set capture_clocks {}
foreach clock {CLK CLK_D2} {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend capture_clocks $clock
  }
}
if {[llength $capture_clocks] == 0} {
  error "no CLK in the $mode constraints"
}

set table [open $table_file w]
puts $table [join {instance pin direction clock check edge quantity point value_ns} "\t"]
set rows 0
foreach instance $group_instances {
  foreach entry [group_pin_names $instance] {
    lassign $entry name direction
    set port [lindex [split $name /] end]
    regsub {\[\d+\]$} $port {} base
    if {$base in $clock_ports || $base in {VDD VSS}} continue
    # An input is read once for each capturing clock. An output is read once,
    # and its row names the clock that launched the worst path.
    set clocks [expr {$direction eq "output" ? {launch} : $capture_clocks}]
    foreach clock $clocks {
      set capture [expr {$clock eq "launch" ? {} : [list -to [get_clocks $clock]]}]
      foreach side {max min} check {setup hold} {
        foreach edge {rise fall} {
          set ends [find_timing_paths {*}$capture -${edge}_through [get_pins $name] \
                      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          set worst ""
          foreach end $ends {
            if {$worst ne "" && [$end slack] >= [$worst slack]} continue
            set worst $end
          }
          set label $clock
          if {$clock eq "launch" && $worst ne ""} {
            set label [get_name [get_property $worst startpoint_clock]]
          }
          set quantities [expr {$direction eq "output" ? {arrival} : {delay required}}]
          if {$worst eq ""} {
            foreach quantity $quantities {
              puts $table [join [list $instance $port $direction $label $check $edge $quantity - -] "\t"]
              incr rows
            }
            continue
          }
          set point [boundary_point [get_property $worst points] $instance $direction]
          if {$point eq ""} {
            error "$name: no top pin next to the group on the $check path to [get_full_name [$worst pin]]"
          }
          set point_name [get_full_name [get_property $point pin]]
          set arrival [get_property $point arrival]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "$name: unreadable $check arrival '$arrival' at $point_name"
          }
          # A point inside a path carries its arrival only. The required time
          # there is the arrival plus the path's setup slack, or minus its hold
          # slack, since the slack is the same at every point of a path.
          set slack [sta::time_sta_ui [$worst slack]]
          set start [get_property [lindex [get_property $worst points] 0] arrival]
          foreach quantity $quantities {
            switch $quantity {
              arrival {set value $arrival}
              delay {set value [expr {$arrival - $start}]}
              required {set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]}
            }
            puts $table [join [list $instance $port $direction $label $check $edge $quantity $point_name \
              [format %.4f $value]] "\t"]
            incr rows
          }
        }
      }
    }
  }
}

# CLOCK TREE PATHS
# The view's library is read by name as the top's flow reads it, from the
# folder that GROUP_VIEWS names and the corner in the file's name.
#
# The view's clock tree paths are nominal: write_timing_model leaves the
# derates out of them, and the top's flow adds them to the mean of its early
# and late arrivals. Flat timing derates the group's own tree with the top's
# factors, so the paths are scaled by those factors here. They are read from
# the mode's SDC, and must be the same for cells and nets, because the tree
# holds both.
if {$session eq "view"} {
  source flow/cwbf_top/reports.tcl
  set ::env(GROUP_VIEWS) [file dirname $::env(GROUP_VIEW_LIB)]
  if {![regexp {^cwbf_group_(\w+)\.lib$} [file tail $::env(GROUP_VIEW_LIB)] -> view_corner]} {
    error "$::env(GROUP_VIEW_LIB) is not named cwbf_group_CORNER.lib"
  }
  set source [open constraints/cwbf_top/$mode.sdc]
  set derates {}
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_timing_derate\M} $line]} continue
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind factor]} {
      error "constraints/cwbf_top/$mode.sdc: unread derate '$line'"
    }
    dict set derates $side $kind $factor
  }
  close $source
  foreach side {early late} {
    if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
        || [dict get $derates $side cell] != [dict get $derates $side net]} {
      error "constraints/cwbf_top/$mode.sdc: no single $side derate for cells and nets"
    }
    set derate_$side [dict get $derates $side cell]
  }
} else {
  set register_pins {}
  foreach clock $capture_clocks {
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
      set clocks [lmap object [get_property $pin clocks] {get_name $object}]
      if {$clocks ne [list $clock]} continue
      set instance [lindex [split [get_full_name $pin] /] 0]
      dict lappend register_pins [list $instance $clock] $pin
    }
  }
}
set tree_rows 0
foreach instance $group_instances {
  foreach clock $capture_clocks {
    set edge_time [sta::time_sta_ui [[lindex [get_clocks $clock] 0] time rise]]
    set early 1e9
    set late -1e9
    if {$session eq "view"} {
      set pins {}
      foreach port $clock_ports {
        set pin [get_pins $instance/$port]
        if {[lsearch -exact [lmap object [get_property $pin clocks] {get_name $object}] $clock] < 0} continue
        lappend pins $port
        set slews [list [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
        lassign [view_latency $view_corner $port $slews] least most
        set early [expr {min($early, [get_property $pin arrival_min_rise] - $edge_time + $derate_early * $least)}]
        set late [expr {max($late, [get_property $pin arrival_max_rise] - $edge_time + $derate_late * $most)}]
        puts [format "clock tree: %s/%s %s, slew %.4f/%.4f ns, arrival %.4f/%.4f ns, tree %.4f/%.4f ns, derated %.4f/%.4f ns" \
          $instance $port $clock {*}$slews [get_property $pin arrival_min_rise] \
          [get_property $pin arrival_max_rise] $least $most [expr {$derate_early * $least}] [expr {$derate_late * $most}]]
      }
      if {[llength $pins] == 0} {
        error "$clock reaches no clock pin of $instance"
      }
    } else {
      if {![dict exists $register_pins [list $instance $clock]]} {
        error "no $clock register inside $instance"
      }
      set pins [dict get $register_pins [list $instance $clock]]
      foreach pin $pins {
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival - $edge_time < $early} {
          set early [expr {$arrival - $edge_time}]
          set first [get_full_name $pin]
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival - $edge_time > $late} {
          set late [expr {$arrival - $edge_time}]
          set last [get_full_name $pin]
        }
      }
      puts [format "clock tree: %s %s, %d register clock pins, earliest %.4f ns at %s, latest %.4f ns at %s" \
        $instance $clock [llength $pins] $early $first $late $last]
    }
    foreach check {early late} value [list $early $late] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "$instance $clock: unreadable $check clock latency '$value'"
      }
      puts $table [join [list $instance registers clock $clock $check rise latency "$instance/registers" \
        [format %.4f $value]] "\t"]
      incr rows
      incr tree_rows
    }
  }
}
close $table
if {$rows == 0} {
  error "no group pins found"
}
if {$tree_rows != 2 * [llength $group_instances] * [llength $capture_clocks]} {
  error "expected two clock latency rows for each instance and clock, found $tree_rows"
}
puts "group boundary: $session $mode $corner, $rows rows in $table_file"
