source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

# LEVEL DATABASE
open_level

# CONSTRAINTS OF THE MODE
set source_sdc [need_file $::env(VIEW_SDC)]
set clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# REFERENCE ARRIVALS
# A budget that counts from a clock's mean arrival names, in the level's own
# SDC, the register nearest that mean as its reference pin. The hand-off SDC
# folds that register's arrival into the figure instead, so that it times
# from the clock port without the helper file and gives the same slack: the
# late arrival with the OCV derate for -max figures and the early one for
# -min. An output delay counts back from the reference, so it takes the
# arrival off. The timer already counts a generated clock's delay from
# the clk port to its gate into a port delay on that clock, so that part is
# left out of the figure.
proc source_latency {clock direction side reference} {
  if {![get_property [get_clocks $clock] is_generated]} {
    return 0.0
  }
  # With several gates on one clock (CLK_D4 has four), the timer counts the
  # first of its source pins into a port delay, and for an output it takes
  # that gate's arrival on the capture side (early for -max). An output
  # delay with a reference pin is required at the register's arrival on the
  # path's own side, but with its own gate's arrival moved to the capture
  # side. An output figure therefore takes off the first gate's arrival on
  # the capture side and the reference gate's spread between late and
  # early. On run 29's layout the first gate alone left scan_out[17] and
  # scan_out[18] 0.0117 ns (slow) off the level's own SDC, whose reference
  # register hangs on u_stream_d4_gate.
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] == 0} {
    error "$clock has no source pin"
  }
  set first [lindex $sources 0]
  if {$direction eq "input"} {
    return [get_property $first arrival_${side}_rise]
  }
  set capture [dict get {max min min max} $side]
  set gate [clock_gate $sources $reference]
  return [expr {[get_property $gate arrival_${side}_rise] - [get_property $gate arrival_${capture}_rise]
                + [get_property $first arrival_${capture}_rise]}]
}

# The source pin whose tree reaches the register clock pin, found back
# through the cells that carry the clock.
proc clock_gate {sources pin} {
  set names [lmap source $sources {get_full_name $source}]
  set start [get_full_name $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "no source pin of the clock drives $start"
    }
    if {[get_full_name $driver] in $names} {
      return $driver
    }
    set clocked [lmap input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      expr {[llength [get_property $input clocks]] ? $input : [continue]}
    }]
    if {[llength $clocked] != 1} {
      error "[get_full_name $driver] above $start has [llength $clocked] clock inputs"
    }
    set pin [lindex $clocked 0]
  }
}

set means {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  if {[dict size $corner_means] == 0} continue
  dict set means $clock [list [mean_clock_arrival $clock] [dict size $pins]]
}

set written $::env(WORK_DIR)/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $written
write_port_slacks [file rootname $written].slack.tsv 0

set source [open $written]
set lines [split [read $source] "\n"]
close $source
set resolved 0
set references {}
set kept {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (.*?)-reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
         $line -> direction value clock_words clock side middle pin tail]} {
    set arrival [expr {[get_property [get_pins $pin] arrival_${side}_rise] - [source_latency $clock $direction $side [get_pins $pin]]}]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set line [format "set_%s_delay %.4f %s -%s %s%s" $direction $value $clock_words $side $middle [string trimleft $tail]]
    dict set references $clock $pin 1
    incr resolved
  }
  if {[string match {*-reference_pin*} $line] || [regexp {^\s*source\M} $line]} {
    error "line left unresolved: $line"
  }
  if {[string match "#*" $line] && [llength $kept] < 4} continue
  lappend kept $line
}

set corner_title [dict get {slow "slow corner (1.08 V, 125 C)" typical "typical corner (1.20 V, 25 C)" fast "fast corner (1.32 V, -40 C)"} $corner]
set sink [open $views/${level}_${mode}_$corner.sdc w]
puts $sink "# $level, $mode mode, $corner_title"
puts $sink "# Written by flow/views/write_sdc.tcl from constraints/[file tail [file dirname $source_sdc]]/[file tail $source_sdc] on the final layout with its extracted parasitics."
puts $sink "# Budgets that count from a clock's mean arrival at the registers hold the arrival at the register"
puts $sink "# nearest that mean, early for -min and late for -max, from the clock port with clocks propagated"
puts $sink "# (less the gate's own arrival for a generated clock, which the timer adds itself):"
dict for {clock pins} $references {
  lassign [dict get $means $clock] mean count
  foreach pin [dict keys $pins] {
    puts $sink [format "#   %-7s mean %.4f ns over %d register clock pins, reference %s at %.4f to %.4f ns" $clock $mean $count \
      $pin [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
  }
}
puts $sink [join $kept "\n"]
close $sink
puts "views: $level $mode $corner constraints, $resolved delays resolved"
