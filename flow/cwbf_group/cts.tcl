source [file join [file dirname [info script]] common.tcl]

read_stage 5_place
read_timing

# CLOCK TREES
# Both trees are built from their ports. The tree builder puts the two SRAMs
# on a short macro tree of their own, ahead of the CLK_D2 registers, which
# only eases hold at their inputs and their read path.
lassign $cts_cluster cluster_size cluster_diameter
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# ROOT BUFFERS AT THE CLK PORT
# The tree builder leaves each root buffer at the middle of its sinks, so the
# port's own weak driver took some 800 um of wire (0.26 ns at the slow corner).
# The root buffers are moved next to the pin to drive that wire instead. The
# clk_d2 roots stay where they are, because CLK_D2 is padded late anyway.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set pin [$port getBBox]
set core_top [[$block getCoreArea] yMax]
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "the clk port drives [$inst getName], not a root buffer"
  }
  $inst setLocation [$pin xCenter] [expr {$core_top - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals

# CLOCK PIN DRIVERS
# The constraints drive every input from a buf_2, clock pins too, but the top
# drives both clock pins from a buf_16 beside their gates. The clk pin loads
# its driver ten times as much as clk_d2 does, so a tree balanced behind a
# buf_2 left the groups' CLK_D2 0.11 ns after their CLK at the top (run 25,
# tree stage). The CLK_D2 padding below is judged with the top's drivers;
# the constraints are read again once it is done.
set_driving_cell -lib_cell $clock_pin_driver -pin X [get_ports {clk clk_d2}]

# CLK_D2 ROOT PADDING
# CLK_D2 reaches 64 registers and the two SRAMs, against some 2,100 registers
# on CLK, so its tree arrives early. It is padded until the read-side
# registers on CLK_D2 meet the CLK registers that they feed, so that the
# setup and hold skews of those pairs sit on either side of zero. Cells go in at the port, ahead of both of
# its trees, one at a time. Each step takes the cell that, alone or followed
# by one more, leaves the most room to the window's edges at the worse corner,
# and padding stops when no cell adds room. Delay cells and buffers scale
# differently from fast to slow, so their mix sets both corners. The tree
# builder ignores clock latency on pins, hence padding after the tree.
# Placement estimates give CLK_D2's root wires more delay than extraction of
# the routed group does, so the window is shifted at each corner by the
# difference seen there.
proc window {corner} {
  lassign $::clk_d2_offset least most
  set bias [dict get $::clk_d2_estimate_bias $corner]
  return [list [expr {$least + $bias}] [expr {$most + $bias}]]
}

proc pad_margin {} {
  estimate_parasitics -placement
  set margin 1.0
  foreach corner {slow fast} {
    lassign [window $corner] least most
    set offset [crossing_offset $corner]
    set margin [expr {min($margin, $offset - $least, $most - $offset)}]
  }
  return $margin
}

proc add_pad {cell} {
  set root [[[ord::get_db_block] findBTerm clk_d2] getNet]
  insert_buffer -net [$root getName] -buffer_cell $cell -buffer_name clk_d2_pad -net_name clk_d2_pad
}

# remove_buffers with no match strips every buffer, the trees too
proc remove_pad {} {
  set root [[[ord::get_db_block] findBTerm clk_d2] getNet]
  set loads [lmap iterm [$root getITerms] {[$iterm getInst] getName}]
  if {[llength $loads] != 1 || ![string match clk_d2_pad* [lindex $loads 0]]} {
    error "the clk_d2 port drives $loads, not one padding cell"
  }
  remove_buffers [get_cells [lindex $loads 0]]
}

proc try_pads {cells} {
  foreach cell $cells {
    add_pad $cell
  }
  set margin [pad_margin]
  foreach cell $cells {
    remove_pad
  }
  return $margin
}

# A strong driver goes in first and stays next to the root buffers' wire, so
# the padding cells ahead of it drive short wires only.
add_pad $clk_d2_root_driver
set margin [pad_margin]
for {set step 0} {$step < $clk_d2_pad_limit} {incr step} {
  set best_margin [expr {$margin + 0.005}]
  set best_cell ""
  foreach first $clk_d2_pad_cells {
    foreach second [concat {{}} $clk_d2_pad_cells] {
      set trial [try_pads [concat $first $second]]
      if {$trial > $best_margin} {
        set best_margin $trial
        set best_cell $first
      }
    }
  }
  if {$best_cell eq ""} break
  add_pad $best_cell
  set margin [pad_margin]
  puts [format "CLK_D2 pad %s: %.3f ns of room in the window" $best_cell $margin]
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  lassign [window $corner] least most
  set offset [crossing_offset $corner]
  if {$offset < $least || $offset > $most} {
    error [format "CLK_D2 arrives %.3f ns after CLK at the read-side crossing at the %s corner, outside %.3f to %.3f ns" \
      $offset $corner $least $most]
  }
}

# POST-TREE CONSTRAINTS
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again once the tree stands.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup binds at the slow one and hold at the fast.
report_clock_slack slow
report_clock_slack slow min
report_clock_slack fast min
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_cells
report_hold_buffers
report_clock_arrivals
foreach corner {slow fast} {
  report_clock_slack $corner
  report_clock_slack $corner min
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $build/reports/6_1_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $build/reports/6_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_1_cts_electrical.rpt

write_stage 6_1_cts
