source [file dirname [info script]]/flat_design.tcl

# CONSTRAINTS
# The top's for the mode, unless FLAT_SDC names others.
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/cwbf_top/$mode.sdc"}]
set clock_tree_built 1
read_sdc [need_file $sdc_file]
set_propagated_clock [all_clocks]

# SLACK BY CAPTURE CLOCK
# Setup includes recovery, hold includes removal. TNS sums the worst slack of
# every failing endpoint. Path ends live only until the next search, so their
# figures are copied out at once.
proc worst_end {clock side} {
  set worst {}
  foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  return $worst
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set failed 0
puts [format "%-8s %-5s %10s %10s %9s  %s" clock check "WNS ns" "TNS ns" failing "worst endpoint"]
foreach clock [lsort $clocks] {
  foreach side {max min} check {setup hold} {
    set worst [worst_end $clock $side]
    if {$worst eq ""} {
      puts [format "%-8s %-5s %10s" $clock $check "no paths"]
      continue
    }
    set total 0.0
    set count 0
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $ends] >= 1000000} {
      error "more than 1000000 failing path ends at $clock"
    }
    foreach end $ends {
      if {[$end slack] < 0.0} {
        set total [expr {$total + [$end slack]}]
        incr count
      }
    }
    lassign $worst wns endpoint
    puts [format "%-8s %-5s %10.3f %10.3f %9d  %s" $clock $check $wns [sta::time_sta_ui $total] $count $endpoint]
    if {$wns < 0.0} {
      incr failed
    }
  }
}

if {$failed} {
  puts "FLAT TIMING FAIL: $mode $corner, $failed clock checks with negative slack"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
