# GROUP VIEWS READ BACK INSIDE THE TOP
# One sta session of one mode at one corner. With VIEW_SESSION = view, the
# top's final netlist is timed with each group as its Liberty view (the file
# that the top's sign-off configuration names); with VIEW_SESSION = flat, both
# levels' netlists and parasitics are read flat (scripts/flat_design.tcl).
#
# For each of the four group instances and each group pin except the clocks,
# the worst setup and the worst hold path through the pin is found, for a rise
# and for a fall at the pin, and the boundary point on the top's side of the
# pin is read from it:
#   output pin: the arrival at the first top pin after the group (the load),
#   input pin:  the required time at the last top pin before it (the driver),
#               the arrival there plus the path's setup slack (minus its hold
#               slack).
# These points are leaf pins of the top's netlist in both sessions, so the two
# tables compare the view's clock-to-output and setup/hold arcs, clock tree
# path included, against the group's own cells and wires.
#
# Derates go to 1.0 in both sessions, because the view carries none. The
# table is written to BOUNDARY_TABLE.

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
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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

set table [open $table_file w]
puts $table [join {instance pin direction check edge point value_ns} "\t"]
set rows 0
foreach instance $group_instances {
  foreach entry [group_pin_names $instance] {
    lassign $entry name direction
    set port [lindex [split $name /] end]
    regsub {\[\d+\]$} $port {} base
    if {$base in $clock_ports || $base in {VDD VSS}} continue
    foreach side {max min} check {setup hold} {
     foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_through [get_pins $name] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
      set point_name -
      set value -
      set worst ""
      foreach end $ends {
        if {$worst ne "" && [$end slack] >= [$worst slack]} continue
        set worst $end
      }
      if {$worst ne ""} {
        set point [boundary_point [get_property $worst points] $instance $direction]
        if {$point eq ""} {
          error "$name: no top pin next to the group on the $check path to [get_full_name [$worst pin]]"
        }
        set point_name [get_full_name [get_property $point pin]]
        # A point inside a path carries its arrival only; the required time
        # there is the arrival plus the path's setup slack, or minus its hold
        # slack, since the slack is the same at every point of a path.
        set value [get_property $point arrival]
        if {$direction eq "input"} {
          set slack [sta::time_sta_ui [$worst slack]]
          set value [expr {$side eq "max" ? $value + $slack : $value - $slack}]
        }
        if {![string is double -strict $value] || abs($value) > 1e6} {
          error "$name: unreadable $check value '$value' at $point_name"
        }
        set value [format %.4f $value]
      }
      puts $table [join [list $instance $port $direction $check $edge $point_name $value] "\t"]
      incr rows
     }
    }
  }
}
close $table
if {$rows == 0} {
  error "no group pins found"
}
puts "group boundary: $session $mode $corner, $rows rows in $table_file"
