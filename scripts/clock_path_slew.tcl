# LIMITS IN THE CONSTRAINTS
# Each set_max_transition with -clock_path gives a limit in ns for the clocks
# it names. Both levels' files for the mode are searched, unless
# CLOCK_SLEW_SDC names others. Backslash continuations are joined first.
set mode $::env(MODE)
if {[info exists ::env(CLOCK_SLEW_SDC)]} {
  set sdc_files $::env(CLOCK_SLEW_SDC)
} else {
  set sdc_files [list constraints/cwbf_top/$mode.sdc constraints/cwbf_group/$mode.sdc]
}
set limits {}
foreach sdc_file $sdc_files {
  if {![file readable $sdc_file]} {
    puts "CLOCK SLEW FAIL: missing file $sdc_file"
    exit 1
  }
  set source [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\M(.*)$} $line -> arguments] || ![string match "*-clock_path*" $arguments]} continue
    if {![regexp {\s(\d+(?:\.\d+)?)\s} " $arguments " -> value]
        || ![regexp {get_clocks\s+(\{[^\}]*\}|[^\]\s]+)} $arguments -> clocks]} {
      puts "CLOCK SLEW FAIL: unparsed limit in $sdc_file: [string trim $line]"
      exit 1
    }
    foreach clock [string trim $clocks "{}"] {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
if {![dict size $limits]} {
  puts "CLOCK SLEW: not limited by the SDC ([join $sdc_files {, }] set no set_max_transition -clock_path)"
  exit 0
}

# SLEW AT EVERY CLOCK-TREE PIN
# Buffers, gates, muxes and register clock pins alike: every pin that a clock
# reaches, held to the tightest limit of the clocks there.
# A limit from the group's constraints applies to the same clock in the flat
# design, which is timed with the top's constraints alone.
source [file dirname [info script]]/flat_design.tcl
set clock_tree_built 1
foreach sdc_file $sdc_files {
  if {[string match "*cwbf_group*" $sdc_file]} continue
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
# Clock pins are known once the timing is found.
sta::find_timing

set checked 0
set worst {}
set failed 0
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_leaf] || ![sta::is_clock $pin]} continue
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
      set limit [dict get $limits $name]
    }
  }
  if {$limit eq ""} continue
  incr checked
  set slew [get_property $pin slew_max]
  if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
    set worst [list $slew $limit [get_full_name $pin]]
  }
  if {$slew > $limit} {
    incr failed
  }
}
if {!$checked} {
  puts "CLOCK SLEW FAIL: no clock-tree pin carries a limited clock ([dict keys $limits])"
  exit 1
}
lassign $worst slew limit pin
puts [format "clock-path slew, %s %s: %d pins, worst %.3f ns against %.3f ns at %s" $mode $corner $checked $slew $limit $pin]
if {$failed} {
  puts "CLOCK SLEW FAIL: $failed clock-tree pins over their limit"
  exit 1
}
puts "CLOCK SLEW PASS: $mode $corner"
