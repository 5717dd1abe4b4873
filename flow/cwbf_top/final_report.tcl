source [file join [file dirname [info script]] session.tcl]

# FINAL DATABASE, ONE CORNER A SESSION
set corner $::env(REPORT_CORNER)
open_corner $corner $out_dir/6_final.odb
read_spef $out_dir/6_final_$corner.spef
read_constraints

# REPORTS
report_stage $out_dir/6_final_${corner}_report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_${corner}_electrical.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $out_dir/6_final_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out_dir/6_final_${corner}_paths.rpt
