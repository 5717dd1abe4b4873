# FLAT DESIGN
# Reads both levels' final netlists and one corner's parasitics into sta: the
# top's own SPEF, then the group's SPEF once for each of its instances.

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# HCLK and CLK have no common period (warning 1010). They are asynchronous,
# and their paths are bounded by set_max_delay in the constraints.
suppress_msg 1010

set top_dir $::env(TOP_DIR)
set group_dir $::env(GROUP_DIR)
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

# The SRAM has no -40 C view, so the fast corner takes its -55 C one.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  fast_1p32V_m40C fast_1p32V_m55C
  typ_1p20V_25C typ_1p20V_25C
} $corner]
read_liberty [need_file $kit/sg13g2_stdcell_$corner.lib]
read_liberty [need_file $sram_dir/${sram}_$sram_corner.lib]

# NETLISTS
# The group must come from its own netlist, never from an abstract left in the top's.
set top_netlist [need_file $top_dir/layout/final.v]
set source [open $top_netlist]
set text [read $source]
close $source
if {[regexp -line {^\s*module\s+cwbf_group\M} $text]} {
  error "$top_netlist defines cwbf_group itself"
}
unset text
read_verilog [need_file $group_dir/layout/final.v]
read_verilog $top_netlist
link_design -no_black_boxes cwbf_top

set group_instances {}
foreach instance [get_cells -filter "ref_name == cwbf_group" *] {
  lappend group_instances [get_full_name $instance]
}
set group_instances [lsort $group_instances]
if {[llength $group_instances] != 4} {
  error "expected four cwbf_group instances in cwbf_top, found [llength $group_instances]: $group_instances"
}
set unmapped 0
foreach instance [get_cells -hierarchical *] {
  if {[sta::Instance_is_leaf $instance] && [sta::Instance_liberty_cell $instance] eq "NULL"} {
    incr unmapped
  }
}
if {$unmapped > 0} {
  error "$unmapped leaf instances have no Liberty cell"
}

# PARASITICS
read_spef [need_file $top_dir/parasitics/$corner.spef]
foreach instance $group_instances {
  read_spef -path $instance [need_file $group_dir/parasitics/$corner.spef]
}

# A driver without parasitics is an error once its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  error "unreadable parasitic annotation report: $annotation"
}
set loaded {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  error "parasitics missing on [llength $loaded] loaded nets ([lrange $loaded 0 4]) and partial on $partial"
}
puts "flat design: cwbf_top with [join $group_instances {, }] at $corner, parasitics on every loaded net ($unannotated unloaded drivers without)"
