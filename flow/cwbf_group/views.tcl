source [file join [file dirname [info script]] common.tcl]

# CORNER
# One session per corner. With several corners loaded, write_timing_model
# gives every view the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set corner_libs [dict create \
  slow    [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_views/lib/${sram}_typ_1p20V_25C.lib] \
  fast    [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# Written out resolved, with the reference pins of the port budgets named, so
# that the block SDC reads without the sign-off command's sdc.tcl.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $build/6_final_$corner.spef
  read_sdc $root/constraints/cwbf_group/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/cwbf_group_$mode.sdc
  puts "group views: $mode constraints"
  exit
}

# CONSTRAINTS WITHOUT INPUT DRIVERS
# write_timing_model folds a port's driving cell into every arc from it.
set source [open $func_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build/objects/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_spef $build/6_final_$corner.spef
read_sdc $build/objects/views_$corner.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
# The clock ports' source latency belongs to the top, so it stays out of the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cwbf_group_$corner -cell_name cwbf_group $views/cwbf_group_$corner.lib
file copy -force $build/6_final_$corner.spef $views/cwbf_group_$corner.spef

# ABSTRACT, NETLIST AND LAYOUT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/cwbf_group.lef
  write_verilog $views/cwbf_group.v
  file copy -force $build/6_final.gds $views/cwbf_group.gds
}
puts "group views: $corner"
