source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ROUTED DATABASE, FAST CORNER, EXTRACTED
# Hold was last repaired at the tree stage, on the placement estimate. The
# setup rounds' sizing and clock pin moves, rerouting and extraction change
# it: in run 16 a shift path (u_halfband1.out_q[8] to the scan input of
# u_halfband1.out_valid) ended 5 ps short at the fast corner. This round
# repairs hold on the last setup round's layout, extracted with the fast
# corner's capacitance as the sign-off command takes it, in a session with
# that corner alone, and with scan_en free, so that shift paths count.
set before [eco_open fast 5_5_hold_routed_report.txt]

# HOLD
# New buffers have no extracted wiring; a hold buffer's own delay is most of
# what it adds, and the final extraction measures the rest.
repair_hold $hold_margin
report_stage $out_dir/5_5_hold_report.txt

eco_route_changes $before 5_5_hold

# SAVE
write_db $out_dir/5_5_hold.odb
