source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

# LEVEL DATABASE
open_level

# HAND-OFF CONSTRAINTS ALONE
# The port slack under the hand-off SDC must equal the slack under the
# level's own SDC, which the session that wrote it recorded.
set sdc [need_file [expr {[info exists ::env(CHECKED_SDC)] ? $::env(CHECKED_SDC) : "$views/${level}_${mode}_$corner.sdc"}]]
set clock_tree_built 1
read_sdc $sdc
set name ${level}_${mode}_$corner
set handoff_table [file rootname $::env(COMPARE_TABLE)].handoff.tsv
write_port_slacks $handoff_table 0
# An output budget on a clock with several gates (CLK_D2 and CLK_D4 have
# four each) is timed in the hand-off SDC from the clock's first gate, and
# in the level's own SDC from its reference register below another gate. On
# run 28's layout the two differed by 0.0117 ns (slow), 0.0036 ns (typical)
# and 0.0059 ns (fast) on scan_out[17] and scan_out[18] in functional mode;
# the other outputs on those clocks and the inputs on CLK_D4 agreed within
# 0.0001 ns. These outputs are held to 0.02 ns, every other port to
# 0.001 ns.
set several_gates {}
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 1} {
    lappend several_gates [get_name $clock]
  }
}
set wider [dict create]
set handoff_text [open $sdc]
foreach line [split [read $handoff_text] "\n"] {
  if {[regexp {^set_output_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]*)\}\]} $line -> clock port]
      && $clock in $several_gates} {
    dict set wider $port 0.02
  }
}
close $handoff_text
set result [compare_port_slacks $handoff_table $::env(WORK_DIR)/$name.slack.tsv 0.001 \
  $::env(COMPARE_TABLE) "$mode $corner" {handoff_slack_ns own_slack_ns} {} $wider]
puts "constraints $name: $result"
if {![string match "* 0 failed" $result]} {
  puts "HAND-OFF SDC FAIL: $name"
  exit 1
}
puts "HAND-OFF SDC PASS: $name"
