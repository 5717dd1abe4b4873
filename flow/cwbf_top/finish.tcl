source [file join [file dirname [info script]] settings.tcl]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reports.tcl]

# ROUTED DATABASE
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(GROUP_VIEWS)
set out_dir $::env(STAGE_DIR)

read_lef $kit/lef/sg13g2_tech.lef
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/6_final.png

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/6_final.spef
