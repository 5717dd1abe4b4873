# FINAL DATABASE
set level $::env(VIEW_LEVEL)
set views $::env(VIEWS_DIR)
read_db $::env(VIEW_ODB)

# ABSTRACT AND NETLISTS
# The group's abstract and plain netlist come from its own view stage.
if {$level eq "cwbf_top"} {
  write_abstract_lef -bloat_occupied_layers $views/cwbf_top.lef
  write_verilog $views/cwbf_top.v
}
write_verilog -include_pwr_gnd $views/$level.pg.v
puts "views: $level abstract and netlists"
