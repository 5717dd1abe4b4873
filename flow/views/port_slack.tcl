# PORT SLACK
# The worst setup and hold slack of every path from an input port and to an
# output port, read from the port itself. For a timing view the derates go to
# 1.0, because the view carries none. A port without a constrained path, or
# without a pin behind it, reads "-". Clock ports are left out.
proc write_port_slacks {table_file {nominal 1}} {
  if {$nominal} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set table [open $table_file w]
  puts $table [join {port check slack_ns} "\t"]
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports || [get_property [get_ports $port] direction] ni {input output}} continue
    set net [get_nets -quiet $port]
    set connected [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}]
    foreach side {max min} check {setup hold} {
      set slack [expr {$connected ? [get_property [get_ports $port] slack_$side] : "-"}]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack -
      } else {
        set slack [format %.4f $slack]
      }
      puts $table [join [list $port $check $slack] "\t"]
    }
  }
  close $table
}

# The views' arcs are scalar in the input slew, so both sides of the
# comparison take every port as ideal and leave the SDC's driving cells out.
proc without_drivers {lines} {
  lmap line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    set line
  }
}

# COMPARISON
# Every port that has a path in one table must have it in the other, within
# the tolerance. Ports named in uncompared are listed with their reason.
# Returns the summary, which ends in the count of failed rows.
proc read_slack_table {file} {
  set source [open [need_file $file]]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  if {[lindex $lines 0] ne [join {port check slack_ns} "\t"]} {
    error "$file has no table header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] port check slack
    dict set rows [list $port $check] $slack
  }
  return $rows
}

proc compare_port_slacks {first_file second_file tolerance table_file label columns {uncompared {}}} {
  set first [read_slack_table $first_file]
  set second [read_slack_table $second_file]
  set table [open $table_file w]
  puts $table [join [concat {corner port check} $columns {difference_ns verdict}] "\t"]
  set failed 0
  set compared 0
  set worst 0.0
  foreach key [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
    lassign $key port check
    set first_slack [expr {[dict exists $first $key] ? [dict get $first $key] : "missing"}]
    set second_slack [expr {[dict exists $second $key] ? [dict get $second $key] : "missing"}]
    set difference -
    if {[dict exists $uncompared $port]} {
      set verdict "not compared, budget on [dict get $uncompared $port]"
    } elseif {$first_slack eq "-" && $second_slack eq "-"} {
      set verdict "no path"
    } elseif {[string is double -strict $first_slack] && [string is double -strict $second_slack]} {
      set difference [format %.4f [expr {$first_slack - $second_slack}]]
      set worst [expr {max($worst, abs($difference))}]
      incr compared
      set verdict [expr {abs($difference) <= $tolerance ? "ok" : "over"}]
    } else {
      set verdict "path in one only"
    }
    if {$verdict ni {ok "no path"} && ![string match "not compared*" $verdict]} {
      incr failed
    }
    puts $table [join [list $label $port $check $first_slack $second_slack $difference $verdict] "\t"]
  }
  close $table
  if {$compared == 0} {
    incr failed
  }
  return [format "%d port checks compared, %d ports not compared, largest difference %.4f ns, tolerance %.3f ns, %d failed" \
    $compared [dict size $uncompared] $worst $tolerance $failed]
}
