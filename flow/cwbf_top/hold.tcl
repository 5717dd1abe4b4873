source [file join [file dirname [info script]] session.tcl]

# TREE DATABASE, FAST CORNER
# Hold at the fast corner is repaired here, in a session with that corner
# alone, so that the divided clocks keep their own fast latency.
open_corner fast $::env(TREE_ODB)
read_constraints
estimate_parasitics -placement

# HOLD REPAIR
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# SAVE
write_db $out_dir/5_1_cts.odb

# REPORTS
report_stage $out_dir/5_1_cts_fast_report.txt
