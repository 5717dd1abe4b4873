source [file join [file dirname [info script]] settings.tcl]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reports.tcl]

# FINAL DATABASE, ONE CORNER A SESSION
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(GROUP_VIEWS)
set out_dir $::env(STAGE_DIR)
set corner $::env(REPORT_CORNER)
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}

set corners [list $corner]
define_corners $corner
read_liberty -corner $corner $kit/lib/[dict get $cell_libs $corner]
read_liberty -corner $corner $views/cwbf_group_$corner.lib
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_stage $out_dir/6_final_${corner}_report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_${corner}_electrical.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $out_dir/6_final_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out_dir/6_final_${corner}_paths.rpt
