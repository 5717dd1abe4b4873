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
set result [compare_port_slacks $handoff_table $::env(WORK_DIR)/$name.slack.tsv 0.001 \
  $::env(COMPARE_TABLE) "$mode $corner" {handoff_slack_ns own_slack_ns}]
puts "constraints $name: $result"
if {![string match "* 0 failed" $result]} {
  puts "HAND-OFF SDC FAIL: $name"
  exit 1
}
puts "HAND-OFF SDC PASS: $name"
