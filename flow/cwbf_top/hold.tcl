source [file join [file dirname [info script]] settings.tcl]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reports.tcl]

# TREE DATABASE, FAST CORNER
# Hold at the fast corner is repaired here, in a session with that corner
# alone, so that the divided clocks keep their own fast latency.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(GROUP_VIEWS)
set out_dir $::env(STAGE_DIR)

set corners {fast}
define_corners fast
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/cwbf_group_fast.lib
read_db $::env(TREE_ODB)
source $kit/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# SAVE
write_db $out_dir/5_1_cts.odb

# REPORTS
report_stage $out_dir/5_1_cts_fast_report.txt
