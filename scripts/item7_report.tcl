set limit 0.5                        ;# the specification, section Budgets
set header [join {corner instance direction check launch_pin capture_pin launch_ns capture_ns crpr_ns skew_ns} "\t"]
set directions {CLK CLK_D2 CLK_D2 CLK CLK CLK_D4 CLK_D4 CLK}
set expected_rows {group {CLK->CLK_D2 CLK_D2->CLK} top {CLK->CLK_D4 CLK_D4->CLK}}

proc place_of {pin_name} {
  if {[regexp {^(u_group\d+)/} $pin_name -> instance]} {
    return $instance
  }
  return top
}

# MEASUREMENT
# Uncertainty is set to zero, so that each path end's clock skew is launch
# latency less capture latency less the common-path credit. The timer counts
# a divided clock's launch latency from its gate, so the credit is found with
# the latency up to the gate taken off. Every launching register of each
# direction is traced on its own, so every register pair is counted once for
# setup and once for hold, with the worst path between them. A path end lives
# only until the next search, so its figures are copied out first and the
# launch latencies are read afterwards. SKEW_TABLE_IN names a table written
# earlier, which is then judged alone.
if {![info exists ::env(SKEW_TABLE_IN)]} {
  source [file dirname [info script]]/flat_design.tcl
  set clock_tree_built 1
  read_sdc [need_file constraints/cwbf_top/func.sdc]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  set records {}
  set port_paths 0
  set path_limit 100000
  foreach {from to} $directions {
    set endpoints {}
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
                -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      error "more than $path_limit path ends from $from to $to"
    }
    foreach end $ends {
      if {[$end is_output_delay] || [sta::Pin_is_top_level_port [get_property $end startpoint]]} {
        incr port_paths
      }
      if {![$end is_output_delay]} {
        lappend endpoints [$end pin]
      }
    }
    set starts {}
    if {[llength $endpoints]} {
      foreach pin [get_fanin -to [lsort -unique $endpoints] -startpoints_only -flat] {
        if {[sta::is_clock $pin] && $from in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          lappend starts $pin
        }
      }
    }
    foreach start_clock_pin $starts {
      foreach side {max min} check {setup hold} {
        set ends [find_timing_paths -from $start_clock_pin -to [get_clocks $to] -path_delay $side \
                    -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $ends] >= $path_limit} {
          error "more than $path_limit path ends from [get_full_name $start_clock_pin]"
        }
        foreach end $ends {
          if {[$end is_output_delay]} continue
          set path [$end path]
          set pins [$path pins]
          set clock_pin [lindex $pins [expr {[lsearch -exact $pins [get_property $end startpoint]] + 1}]]
          if {$clock_pin ne $start_clock_pin} {
            error "path from [get_full_name $start_clock_pin] starts elsewhere"
          }
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path start_path] tag] -> clock mark]} {
            error "unreadable tag at [get_full_name $clock_pin]: [[$path start_path] tag]"
          }
          set source_pin ""
          if {[[sta::find_clock $clock] is_generated]} {
            foreach pin [[sta::find_clock $clock] sources] {
              if {[lsearch -exact $pins $pin] >= 0} {
                set source_pin $pin
              }
            }
            if {$source_pin eq ""} {
              error "no source of $clock on the clock path of [get_full_name $clock_pin]"
            }
          }
          lappend records [list $from->$to $check $side $clock_pin $clock [expr {$mark eq "^" ? "rise" : "fall"}] \
            $source_pin [get_full_name [$end pin]] [sta::time_sta_ui [$end target_clk_delay]] \
            [sta::time_sta_ui [$end clk_skew]]]
        }
      }
    }
  }

  # Rows in order of direction, check and the two pins' names, so that two
  # runs compare line by line.
  set records [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -index 3 [lmap record $records {
    list [lindex $record 0] [lindex $record 1] [get_full_name [lindex $record 3]] [lindex $record 7] $record}]]]]]
  set records [lmap record $records {lindex $record 4}]

  set table_file $::env(SKEW_TABLE)
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
  puts $table $header
  foreach record $records {
    lassign $record direction check side clock_pin clock edge source_pin capture_pin capture_ns skew
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set launch_ns [expr {[get_property $clock_pin arrival_${side}_$edge] - $edge_time}]
    set insertion 0.0
    if {$source_pin ne ""} {
      set insertion [expr {[get_property $source_pin arrival_${side}_$edge] - $edge_time}]
    }
    set crpr [expr {$launch_ns - $insertion - $capture_ns - $skew}]
    if {$check eq "setup"} {
      set skew [expr {$launch_ns - $capture_ns - $crpr}]
    } else {
      set skew [expr {$capture_ns - $launch_ns - $crpr}]
    }
    puts $table [join [list $corner [place_of $capture_pin] $direction $check [get_full_name $clock_pin] $capture_pin \
      [format %.4f $launch_ns] [format %.4f $capture_ns] [format %.4f $crpr] [format %.4f $skew]] "\t"]
  }
  close $table
  puts "item 7: $port_paths worst path ends from input ports or to output ports left out; table in $table_file"
} else {
  set table_file $::env(SKEW_TABLE_IN)
}

# JUDGEMENT
if {![file readable $table_file]} {
  puts "ITEM 7 FAIL: missing table $table_file"
  exit 1
}
set source [open $table_file]
set lines [split [string trim [read $source]] "\n"]
close $source
if {[lindex $lines 0] ne $header} {
  puts "ITEM 7 FAIL: $table_file has no table header"
  exit 1
}
set rows {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  lassign $fields corner instance direction check launch capture launch_ns capture_ns crpr skew
  if {[llength $fields] != 10 || ![string is double -strict $skew] || ![string is double -strict $launch_ns]
      || ![string is double -strict $capture_ns] || ![string is double -strict $crpr] || $check ni {setup hold}} {
    puts "ITEM 7 FAIL: unparsed line in $table_file: $line"
    exit 1
  }
  set expected [expr {$check eq "setup" ? $launch_ns - $capture_ns - $crpr : $capture_ns - $launch_ns - $crpr}]
  if {abs($expected - $skew) > 0.001} {
    puts "ITEM 7 FAIL: skew does not follow from the latencies in $table_file: $line"
    exit 1
  }
  set key [list $instance $corner $direction]
  dict lappend pairs $key "$launch $capture"
  dict lappend latencies [list $instance $corner $direction $check] [list $launch_ns $capture_ns $skew]
  if {![dict exists $rows $key] || $skew > [lindex [dict get $rows $key] 0]} {
    dict set rows $key [list $skew "$launch -> $capture ($check)"]
  }
}

set failed 0
set instances [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]
set groups [lsearch -all -inline -regexp $instances {^u_group\d+$}]
if {[llength $groups] != 4 || "top" ni $instances} {
  puts "ITEM 7 FAIL: rows for [join $instances {, }], expected four group instances and the top"
  exit 1
}
set corners [lsort -unique [lmap key [dict keys $rows] {lindex $key 1}]]
set keys [dict keys $rows]
foreach instance $instances {
  set kind [expr {$instance eq "top" ? "top" : "group"}]
  foreach corner $corners {
    foreach direction [dict get $expected_rows $kind] {
      lappend keys [list $instance $corner $direction]
    }
  }
}
puts [format "%-9s %-16s %-13s %6s %10s  %s" instance corner direction paths "skew ns" "worst path"]
foreach key [lsort -unique $keys] {
  lassign $key instance corner direction
  if {![dict exists $rows $key]} {
    puts [format "%-9s %-16s %-13s %6d %10s  %s" $instance $corner $direction 0 - "no paths found"]
    incr failed
    continue
  }
  lassign [dict get $rows $key] skew worst
  set count [llength [lsort -unique [dict get $pairs $key]]]
  puts [format "%-9s %-16s %-13s %6d %10.3f  %s" $instance $corner $direction $count $skew $worst]
  if {$skew > $limit} {
    puts "  skew over $limit ns"
    incr failed
  }
}
puts "paths are launch and capture register pairs, every pair counted, each timed for setup and hold with 5% OCV and the common-path credit"

# HAND-OFF REPORT
# ITEM7_REPORT names a file that gets, for each instance, corner, direction
# and check, the range of launch and capture latency over its register pairs
# and the worst skew. It is written only once every row has been judged.
if {[info exists ::env(ITEM7_REPORT)]} {
  set report [open $::env(ITEM7_REPORT) w]
  puts $report "Launch and capture latency between CLK and the divided clocks"
  puts $report ""
  puts $report "Written by scripts/item7_report.tcl from [file tail $table_file], which holds every register pair."
  puts $report "Latencies run from the clk port to the launching and capturing register clock pins, with extracted"
  puts $report "parasitics and 5% OCV. Skew is launch less capture for setup and capture less launch for hold, after"
  puts $report "the common-path credit, against the limit of $limit ns (the specification, section Budgets)."
  puts $report ""
  puts $report [format "%-9s %-16s %-13s %-5s %6s %15s %15s %8s  %s" instance corner direction check pairs \
    "launch ns" "capture ns" "skew ns" verdict]
  foreach key [lsort [dict keys $latencies]] {
    lassign $key instance corner direction check
    set launches [lmap row [dict get $latencies $key] {lindex $row 0}]
    set captures [lmap row [dict get $latencies $key] {lindex $row 1}]
    set skew [tcl::mathfunc::max {*}[lmap row [dict get $latencies $key] {lindex $row 2}]]
    puts $report [format "%-9s %-16s %-13s %-5s %6d %7.3f-%-7.3f %7.3f-%-7.3f %8.3f  %s" $instance $corner $direction $check \
      [llength [dict get $latencies $key]] [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
      [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] $skew [expr {$skew > $limit ? "over" : "within"}]]
  }
  foreach key [lsort -unique $keys] {
    if {![dict exists $rows $key]} {
      puts $report "[join $key { }]: no paths found"
    }
  }
  puts $report ""
  if {$failed} {
    puts $report "ITEM 7 FAIL: $failed rows over $limit ns or without paths"
  } else {
    puts $report "ITEM 7 PASS: every launch-to-capture skew within $limit ns"
  }
  close $report
}
if {$failed} {
  puts "ITEM 7 FAIL: $failed rows over $limit ns or without paths"
  exit 1
}
puts "ITEM 7 PASS: every launch-to-capture skew within $limit ns"
