# FLAT DESIGN FROM THE HAND-OFF
# Both levels' netlists and parasitics from the views folder, laid out as the
# flat loader expects them.
source [file join [file dirname [info script]] port_slack.tcl]
source scripts/flat_design.tcl

# CONSTRAINTS
set clock_tree_built 1
set source [open [need_file $::env(HANDOFF_SDC)]]
set lines [split [string map [list "\\\n" " "] [read $source]] "\n"]
close $source
set flat_sdc [file rootname $::env(SLACK_TABLE)].sdc
set sink [open $flat_sdc w]
puts $sink [join [without_drivers $lines] "\n"]
close $sink
read_sdc $flat_sdc

write_port_slacks $::env(SLACK_TABLE)
puts "read-back: flat port slack at $corner in $::env(SLACK_TABLE)"
