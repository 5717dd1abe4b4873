# CORNER
# One session per corner. With several corners loaded, write_timing_model gives
# every view the slow clock-to-output, which would hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set corner_files [dict create \
  slow    {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib} \
  typical {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib} \
  fast    {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}]
lassign [dict get $corner_files $corner] cell_lib sram_lib

# GROUP DATABASE
read_liberty $kit/lib/$cell_lib
read_liberty $sram_ref/$sram_lib
read_db $::env(GROUP_ODB)
set block [ord::get_db_block]

# CONSTRAINTS WITHOUT INPUT DRIVERS
# write_timing_model folds a port's driving cell into every arc from it, so the
# group's own SDC is read with its set_driving_cell commands left out.
set source [open $::env(GROUP_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $views_dir/cwbf_group_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
read_sdc $views_dir/cwbf_group_views.sdc

# PARASITICS
source $kit/setRC.tcl
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE" && [$inst isPlaced]} {
    incr placed
  }
}
set spef [file rootname $::env(GROUP_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$placed > 0} {
  estimate_parasitics -placement
}
if {$::env(GROUP_CLOCKS) == "propagated"} {
  set_propagated_clock [all_clocks]
}
# The view would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# VIEWS
set lib_file $views_dir/cwbf_group_$corner.lib
write_timing_model -library_name cwbf_group_$corner -cell_name cwbf_group $lib_file

# Before the group has a tree, the view still carries a clock tree path through
# its unbuffered clock gates (2.6 ns at the slow corner), and OpenSTA takes that
# path off every output arc while the top's clocks are ideal, so beam_sum looked
# 2.6 ns early. The path is zeroed: the top then sees the group's registers at
# the ideal edge, as its own.
if {$::env(GROUP_CLOCKS) != "propagated"} {
  set source [open $lib_file]
  set lines [split [read $source] "\n"]
  close $source
  set pending 0
  set edited {}
  foreach line $lines {
    if {[string match "*_clock_tree_path;*" $line]} {
      set pending 2
    } elseif {$pending > 0 && [regsub {values\("[0-9.]+"\)} $line {values("0.00000")} line]} {
      incr pending -1
    }
    lappend edited $line
  }
  set sink [open $lib_file w]
  puts -nonewline $sink [join $edited "\n"]
  close $sink
}
if {$corner == "typical"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/cwbf_group.lef
}
puts "group views: $corner from [file tail $::env(GROUP_ODB)], $placed placed cells"
