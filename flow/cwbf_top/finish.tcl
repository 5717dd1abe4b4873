source [file join [file dirname [info script]] session.tcl]

# ROUTED DATABASE
read_lef $kit/lef/sg13g2_tech.lef
read_db $::env(ROUTE_ODB)

# FINAL DATABASE
# Extraction follows in a session of its own.
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/6_final.png
