# LIMITS
# The specification, section Budgets.
set skew_limit 0.6
set insertion_limits {CLK 6.0 CLK_D2 6.5 CLK_D4 6.5 HCLK 2.7}
set header [join {corner clock pin latency_ns} "\t"]

# MEASUREMENT
# Every register clock pin and every macro clock pin of the flat design, in
# functional mode. The latency is the late arrival with the 5% derate, from
# the clk or hclk port. LATENCY_TABLE_IN names a table written earlier, which
# is then judged alone.
if {![info exists ::env(LATENCY_TABLE_IN)]} {
  source [file dirname [info script]]/flat_design.tcl
  set clock_tree_built 1
  read_sdc [need_file constraints/cwbf_top/func.sdc]
  set_propagated_clock [all_clocks]

  # Registers by the clock and edge that trigger them, the SRAMs among them.
  set sinks {}
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        lappend sinks [list $pin $edge]
      }
    }
  }

  # A register also appears under the clocks that its own clock is generated
  # from. The table lists the pins by name, so that two runs compare line by line.
  set sinks [lsort -unique [lmap sink $sinks {list [get_full_name [lindex $sink 0]] [lindex $sink 1] [lindex $sink 0]}]]

  set table_file $::env(LATENCY_TABLE)
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
  puts $table $header
  foreach sink $sinks {
    lassign $sink name edge pin
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set latency [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [[lindex $clocks 0] time $edge]]}]
    puts $table [join [list $corner [get_name [lindex $clocks 0]] $name [format %.4f $latency]] "\t"]
  }
  close $table
  puts "clock latency: [llength $sinks] register and macro clock pins; table in $table_file"
} else {
  set table_file $::env(LATENCY_TABLE_IN)
}

# JUDGEMENT
if {![file readable $table_file]} {
  puts "CLOCK LATENCY FAIL: missing table $table_file"
  exit 1
}
set source [open $table_file]
set lines [split [string trim [read $source]] "\n"]
close $source
if {[lindex $lines 0] ne $header} {
  puts "CLOCK LATENCY FAIL: $table_file has no table header"
  exit 1
}
set domains {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  lassign $fields corner clock pin latency
  if {[llength $fields] != 4 || ![string is double -strict $latency]} {
    puts "CLOCK LATENCY FAIL: unparsed line in $table_file: $line"
    exit 1
  }
  set key [list $corner $clock]
  if {![dict exists $domains $key]} {
    dict set domains $key [list 0 $latency $pin $latency $pin]
  }
  lassign [dict get $domains $key] count low low_pin high high_pin
  if {$latency < $low} {
    set low $latency
    set low_pin $pin
  }
  if {$latency > $high} {
    set high $latency
    set high_pin $pin
  }
  dict set domains $key [list [incr count] $low $low_pin $high $high_pin]
}

set failed 0
set corners [lsort -unique [lmap key [dict keys $domains] {lindex $key 0}]]
if {![llength $corners]} {
  puts "CLOCK LATENCY FAIL: $table_file holds no latencies"
  exit 1
}
puts [format "%-16s %-7s %6s %8s %15s %15s" corner clock pins "min ns" "max ns (limit)" "skew ns (limit)"]
foreach corner $corners {
  foreach clock [lsort [dict keys $insertion_limits]] {
    set key [list $corner $clock]
    if {![dict exists $domains $key]} {
      puts [format "%-16s %-7s %6d  no register reached" $corner $clock 0]
      incr failed
      continue
    }
    lassign [dict get $domains $key] count low low_pin high high_pin
    set skew [expr {$high - $low}]
    set insertion_limit [dict get $insertion_limits $clock]
    puts [format "%-16s %-7s %6d %8.3f %8.3f (%4.1f) %8.3f (%3.1f)" $corner $clock $count $low $high \
      $insertion_limit $skew $skew_limit]
    if {$skew > $skew_limit} {
      puts "  skew over $skew_limit ns: earliest $low_pin, latest $high_pin"
      incr failed
    }
    if {$high > $insertion_limit} {
      puts "  insertion delay over $insertion_limit ns at $high_pin"
      incr failed
    }
  }
  foreach key [dict keys $domains] {
    if {[lindex $key 0] eq $corner && ![dict exists $insertion_limits [lindex $key 1]]} {
      puts "  [lindex $key 1] reaches registers but has no limit"
      incr failed
    }
  }
}
if {$failed} {
  puts "CLOCK LATENCY FAIL: $failed misses of the skew or insertion-delay limits"
  exit 1
}
puts "CLOCK LATENCY PASS: skew within $skew_limit ns and insertion delay within its limit in every domain"
