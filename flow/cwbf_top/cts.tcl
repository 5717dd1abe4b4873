source [file join [file dirname [info script]] session.tcl]

# PLACED DATABASE, SLOW CORNER
# One corner a session, and the fast corner's hold is repaired in a session of
# its own.
open_corner slow $::env(PLACE_ODB)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

proc clock_pins {insts} {
  return [lmap inst $insts {get_pins "[$inst getName]/CLK"}]
}

# DIVIDER GATES
# The gates on the clk port's net: at each group's tap a pair that drives that
# group's clk and clk_d2 pins, and at the centre the top's own CLK and CLK_D4 gates.
set clk_net [[$block findBTerm clk] getNet]
set taps [dict create]
set centre_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "clk drives [$inst getName], which is no divider gate"
  }
  set group ""
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set group [[$sink getInst] getName]
    }
  }
  if {$group eq ""} {
    lappend centre_gates $inst
  } else {
    dict lappend taps $group $inst
  }
}
if {[dict size $taps] != 4 || [llength $centre_gates] != 2} {
  error "expected four taps of two gates and two centre gates"
}
foreach inst $centre_gates {
  if {[string match *d4_gate* [$inst getName]]} {
    set top_d4_gate $inst
  } else {
    set top_clk_gate $inst
  }
}

# TRUNK
# A one-axis H-tree along the strip: the root at the centre, a branch buffer
# midway between each side's two taps, and a buffer at each tap that drives
# only that tap's pair of gates. The centre tap hangs on the root.
set tap_x [dict create]
dict for {group gates} $taps {
  dict set tap_x $group [lindex [centre_of $gates] 0]
}
set sides [lsort -real -stride 2 -index 1 [dict get $tap_x]]
set west [lmap {group x} [lrange $sides 0 3] {set group}]
set east [lmap {group x} [lrange $sides 4 7] {set group}]
lassign [centre_of $centre_gates] centre_x centre_y
set tap_y [expr {[lindex [centre_of [lindex [dict values $taps] 0]] 1] + 4.0}]

set all_gates [concat $centre_gates {*}[dict values $taps]]
proc trunk_buffer {net gates x y name} {
  set inst [insert_buffer -buffer_cell $::trunk_buffer -net $net -load_pins [clock_pins $gates] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set name [get_full_name $inst]
  return [list $name [get_name [get_nets -of_objects [get_pins $name/X]]]]
}
lassign [trunk_buffer clk $all_gates $centre_x [expr {$centre_y + 8.0}] clk_trunk_root] root root_net
lassign [trunk_buffer $root_net $centre_gates $centre_x [expr {$centre_y + 4.0}] clk_trunk_centre] centre_buffer
set branches {}
foreach side {west east} {
  set groups [set $side]
  set gates [concat {*}[lmap group $groups {dict get $taps $group}]]
  set branch_x [expr {([dict get $tap_x [lindex $groups 0]] + [dict get $tap_x [lindex $groups 1]]) / 2.0}]
  lassign [trunk_buffer $root_net $gates $branch_x $centre_y clk_trunk_$side] branch branch_net
  lappend branches $branch
  foreach group $groups {
    trunk_buffer $branch_net [dict get $taps $group] [dict get $tap_x $group] $tap_y clk_tap_$group
    puts [format "tap %s at x %.1f um, branch %s at x %.1f um" $group [dict get $tap_x $group] $side $branch_x]
  }
}
puts [format "trunk root and centre tap at (%.1f, %.1f) um" $centre_x $centre_y]

# LEAF TREES
# The tree builder starts at every clock source and would buffer the trunk
# again, so for this step alone the clocks are defined on the centre gates'
# outputs and on hclk. The trees then start below the gates, with the
# functional clock gates balanced into them, and the group taps are left alone.
# The out_clk port buffer on the CLK_D4 gate's net looks like a clock buffer,
# and the tree builder then leaves that whole net unbuffered (CTS-0105), so
# the buffer is taken off the net for this step and put back below, on the
# gate's root buffer.
set out_driver [[lindex [[[$block findBTerm out_clk] getNet] getITerms] 0] getInst]
set out_input [$out_driver findITerm A]
$out_input disconnect

# Each functional clock gate goes to the centre of its registers, so that its
# own tree starts among them rather than at the end of a long wire.
set hclk_net [[$block findBTerm hclk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [$inst getPlacementStatus] == "FIRM"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set from_centre [expr {$clock_net == $hclk_net}]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] in [list $top_clk_gate $top_d4_gate]} {
      set from_centre 1
    }
  }
  if {!$from_centre} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  lassign [centre_of $sinks] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
puts "functional clock gates moved to their registers: $moved"

foreach {name inst} [list TREE_CLK $top_clk_gate TREE_CLK_D4 $top_d4_gate] {
  create_clock -name $name -period 5.555 [get_pins "[$inst getName]/GCLK"]
}
create_clock -name TREE_HCLK -period 20.0 [get_ports hclk]
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -repair_clock_nets
delete_clock [all_clocks]

# WIDE TREE NETS
# The tree builder left the first buffer of some compact gated trees driving
# 16 or 32 loads (run 8: clkbuf_0_u_halfband2.odd_clk, clkbuf_0_u_out_stream.entry_clk,
# clkbuf_0_u_clutter.state_clk and clkbuf_0_core_clk_regs), against the kit's
# fanout limit of 8. The loads of each such net are split along the strip
# into runs of at most 8, each behind a buffer of its own at the run's centre.
# Every load of the net gains the same stage; the leaf moves and padding below
# balance the trees afterwards.
proc split_wide_clock_nets {} {
  set wide {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(clkbuf_|wire|delaybuf_)} [$inst getName]] ||
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list [$iterm getInst] $pin $x $y]
      }
    }
    if {[llength $loads] > $::tree_cluster_size} {
      lappend wide [list [$net getName] $loads]
    }
  }
  set count 0
  foreach entry $wide {
    lassign $entry net_name loads
    set loads [lsort -integer -index 2 $loads]
    set runs [expr {([llength $loads] + $::tree_cluster_size - 1) / $::tree_cluster_size}]
    if {$runs > $::tree_cluster_size} {
      error "clock net $net_name has [llength $loads] loads, more than one stage can split"
    }
    set size [expr {([llength $loads] + $runs - 1) / $runs}]
    set registers 1
    foreach load $loads {
      set registers [expr {$registers && [[[lindex $load 0] getMaster] isSequential] &&
                           ![string match sg13g2_*lgcp* [[[lindex $load 0] getMaster] getName]]}]
    }
    set kind [expr {$registers ? "clkbuf_leaf_split" : "clkbuf_split"}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set run [lrange $loads $first [expr {$first + $size - 1}]]
      set pins [lmap load $run {lindex $load 1}]
      set x [um [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]] / double([llength $run])}]]
      set y [um [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 3}]] / double([llength $run])}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name ${kind}_$count -net_name ${kind}_$count
      incr count
    }
    puts [format "clock net %s: %d loads split over %d buffers" $net_name [llength $loads] $runs]
  }
  return $count
}
puts "wide tree nets: [split_wide_clock_nets] buffers added"

# The centre gates are the kit's one size. Driving the first wires of their
# trees, the CLK_D4 gate reached 1.1 ns of slew, so each now drives only a
# buffer beside it, which takes over those wires, and out_clk hangs on the
# CLK_D4 gate's buffer. Every branch below a gate gains the same delay.
foreach inst [list $top_clk_gate $top_d4_gate] {
  set gclk_net [get_name [get_nets -of_objects [get_pins "[$inst getName]/GCLK"]]]
  lassign [centre_of [list $inst]] x y
  set root [insert_buffer -buffer_cell $trunk_buffer -net $gclk_net -location [list $x [expr {$y + 4.0}]] \
    -buffer_name ${gclk_net}_root -net_name ${gclk_net}_root]
}
$out_input connect [[[$block findInst [get_full_name $root]] findITerm X] getNet]

# CONSTRAINTS
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again once the tree is complete.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATE LEAVES
# The tree builder leaves a few leaf buffers at the end of a long branch, up to
# 0.5 ns after their tree's mean. Each such leaf is tried on the nearest
# earlier buffers of the same tree that have a load to spare, and moves to
# the one that brings it nearest the mean, measured with the new wire. A new
# parent may not slow down by more than a few picoseconds, since its other
# loads would follow: one leaf moved 1 mm onto a long-wire buffer put its two
# siblings 0.28 ns late. A tree ends at a clock gate, so a leaf never crosses
# into or out of a gated branch.
proc leaf_error {leaf clock mean} {
  estimate_parasitics -placement
  return [expr {abs([pin_arrival [$leaf getName]/X $clock slow] - $mean)}]
}

foreach clock {CLK CLK_D4} {
  set leaves {}
  set parents {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|wire|delaybuf_)} [$inst getName]] ||
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[catch {pin_arrival [$inst getName]/X $clock slow} arrival]} continue
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      if {[register_leaf $inst]} {
        lappend leaves [list $inst $arrival]
      }
    } else {
      lappend parents [list $inst $arrival]
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf buffers found on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {$arrival < $mean + $late_leaf_margin} continue
    set input [$inst findITerm A]
    set own_net [$input getNet]
    set input_arrival [pin_arrival [$inst getName]/A $clock slow]
    set source [tree_source $inst]
    lassign [$input getAvgXY] ok x y
    set candidates {}
    foreach parent $parents {
      lassign $parent parent_inst parent_arrival
      set net [[$parent_inst findITerm X] getNet]
      if {$net == $own_net || [llength [$net getITerms]] > $tree_cluster_size ||
          $parent_arrival > $input_arrival - 0.05 || [tree_source $parent_inst] ne $source} continue
      lassign [[$parent_inst findITerm X] getAvgXY] ok parent_x parent_y
      set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
      if {$distance <= $late_leaf_reach * $dbu} {
        lappend candidates [list $net $distance [$parent_inst getName]]
      }
    }
    set best $own_net
    set best_error [expr {$arrival - $mean}]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$late_leaf_trials - 1}]] {
      lassign $candidate net distance parent_name
      estimate_parasitics -placement
      set parent_arrival [pin_arrival $parent_name/X $clock slow]
      $input disconnect
      $input connect $net
      set error [leaf_error $inst $clock $mean]
      set parent_delay [expr {[pin_arrival $parent_name/X $clock slow] - $parent_arrival}]
      if {$error < $best_error && $parent_delay <= $late_leaf_parent_slowdown} {
        set best $net
        set best_error $error
      }
      $input disconnect
      $input connect $own_net
    }
    if {$best != $own_net} {
      $input disconnect
      $input connect $best
      incr moved
    }
    puts [format "leaf %s: %.3f ns after the mean, now %.3f off" [$inst getName] [expr {$arrival - $mean}] $best_error]
  }
  estimate_parasitics -placement
  puts [format "late leaves on %s: %d moved, leaf mean %.3f ns" $clock $moved $mean]
}

# PADDING
# Delay cells go in ahead of the pins named, the longest that still leaves the
# measured latency at most a little past its aim, one at a time. The tree
# builder ignores clock latency on pins, so this is done after the tree.
set pad_count 0
proc pad {pins measure aim} {
  set kept {}
  while {[eval $measure] < $aim - 0.04} {
    set inserted 0
    foreach cell $::pad_cells {
      set name clk_pad$::pad_count
      set net [get_name [get_nets -of_objects [lindex [get_pins $pins] 0]]]
      set xs {}
      set ys {}
      foreach pin [get_pins $pins] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        lappend xs [um $x]
        lappend ys [um $y]
      }
      set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set name [get_full_name [insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
        -buffer_name $name -net_name $name -location $location]]
      estimate_parasitics -placement
      if {[eval $measure] <= $aim + 0.04} {
        incr ::pad_count
        lappend kept $name
        set inserted 1
        break
      }
      # remove_buffers with no match strips every buffer, the trees too
      set trial [get_cells -quiet $name]
      if {[llength $trial] != 1} {
        error "padding cell $name was not inserted"
      }
      remove_buffers $trial
      estimate_parasitics -placement
    }
    if {!$inserted} break
  }
  return $kept
}

# The earlier of the top's two trees is padded ahead of its gate, then both
# together ahead of the centre tap, until the top's registers meet the groups'
# at the slow corner.
set core_pin [$top_clk_gate getName]/CLK
set d4_pin [$top_d4_gate getName]/CLK
set latencies [clock_latencies]
dict for {clock figures} $latencies {
  puts [format "tree %s: %.3f ns slow" $clock [lindex [dict get $figures slow] 0]]
}
set core_latency [lindex [dict get $latencies CLK slow] 0]
set d4_latency [lindex [dict get $latencies CLK_D4 slow] 0]
if {$core_latency < $d4_latency} {
  set own_pads [pad $core_pin {mean_latency CLK slow} $d4_latency]
} else {
  set own_pads [pad $d4_pin {mean_latency CLK_D4 slow} $core_latency]
}
set group_latency [mean_latency GROUP_CLK slow]
set centre_pads [pad [list $core_pin $d4_pin] {expr {([mean_latency CLK slow] + [mean_latency CLK_D4 slow]) / 2}} \
  $group_latency]
puts "centre padding: [llength $own_pads] cells on one gate, [llength $centre_pads] on both"

# If the top's trees came out later than the groups', the groups are padded
# instead, at each branch buffer's input, so that each tap's pair stays common.
# A pad ahead of both branches would drive the whole trunk: one buf_2 there
# reached 0.75 ns of slew and left the groups 0.44 ns late once extracted.
proc side_latency {groups corner} {
  set times {}
  foreach {clock pin} {CLK clk} {
    lassign [view_latency $corner $pin] least most
    foreach group $groups {
      set arrival [pin_arrival $group/$pin $clock $corner]
      lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set top_latency [expr {([mean_latency CLK slow] + [mean_latency CLK_D4 slow]) / 2}]
foreach side {west east} branch $branches {
  set side_pads [pad $branch/A [list side_latency [set $side] slow] $top_latency]
  puts "group padding, $side branch: [llength $side_pads] cells"
}

# CLK_D2 AT THE TAPS
# The group's clk pin loads its gate more than clk_d2 does, and its own tree is
# longer, so CLK_D2 would reach the group's registers ahead of CLK. Delay cells
# after each tap's CLK_D2 gate bring it to the aim after CLK.
for {set g 0} {$g < 4} {incr g} {
  set offset_pads [pad u_group$g/clk_d2 [list group_offset $g slow] $clk_d2_offset]
  puts [format "u_group%d CLK_D2 padding: %d cells, offset %.3f ns" $g [llength $offset_pads] [group_offset $g slow]]
}

# EARLY LEAVES
# A register leaf of the top's two trees that reaches its registers well ahead
# of its tree's mean takes delay cells at its input, up to near the mean.
foreach clock {CLK CLK_D4} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![register_leaf $inst]} continue
    if {[catch {pin_arrival [$inst getName]/X $clock slow} arrival]} continue
    lappend leaves [list [$inst getName] $arrival]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}]
  set padded 0
  foreach leaf $leaves {
    lassign $leaf name arrival
    if {$arrival > $mean - $early_leaf_margin} continue
    set leaf_pads [pad $name/A [list pin_arrival $name/X $clock slow] [expr {$mean - $early_leaf_margin / 2}]]
    incr padded [expr {[llength $leaf_pads] > 0}]
  }
  puts [format "early leaves on %s: %d padded, leaf mean %.3f ns" $clock $padded $mean]
}

# FORWARDED CLOCK
# out_clk leaves from the CLK_D4 gate's root buffer, ahead of its tree, and is
# brought to the mean of the CLK_D4 registers by hand: repair_timing can crash
# where a clock is the data.
set out_pin [$out_driver getName]/A
set out_pads [pad $out_pin [list pin_arrival [$out_driver getName]/X CLK_D4 slow] [mean_latency CLK_D4 slow]]
puts "out_clk padding: [llength $out_pads] cells"

# RESET STAGES
# The rst_stage3 copies are CLK registers whose recovery and removal paths
# reach registers of another tree: CLK_D4 for rst_stage3_core and
# rst_stage3_stream, a group's CLK and CLK_D2 registers for each group's copy.
# These are launch-to-capture paths of the specification's limit. Each copy
# moves to the leaf buffer of the ungated CLK tree within reach whose latency
# is nearest the middle of its registers' range, with a load to spare, and a
# delay cell makes up the rest, so that its recovery and removal sides have
# the same room.
proc group_range {group corner} {
  set times {}
  foreach {clock pin} {CLK clk CLK_D2 clk_d2} {
    lassign [view_latency $corner $pin] least most
    set arrival [pin_arrival $group/$pin $clock $corner]
    lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

lassign [dict get [clock_latencies] CLK_D4 slow] d4_mean d4_least d4_most
set reset_aims [list u_clkgen.rst_stage3_core [expr {($d4_least + $d4_most) / 2}] \
  u_clkgen.rst_stage3_stream [expr {($d4_least + $d4_most) / 2}]]
for {set g 0} {$g < 4} {incr g} {
  lappend reset_aims u_clkgen.rst_stage3_group$g [group_range u_group$g slow]
}
foreach {name aim} $reset_aims {
  set register ""
  foreach inst [$block getInsts] {
    if {[string match "$name\$*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set register $inst
    }
  }
  if {$register eq ""} {
    error "reset stage $name not found"
  }
  set clock_pin [$register findITerm CLK]
  lassign [$clock_pin getAvgXY] ok x y
  set best ""
  set best_error 1e9
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]] || [tree_source $leaf] ne [$top_clk_gate getName]} continue
    set leaf_net [[$leaf findITerm X] getNet]
    set loads [llength [lsearch -all -inline -not [lmap load [$leaf_net getITerms] {$load isInputSignal}] 0]]
    lassign [[$leaf findITerm X] getAvgXY] ok leaf_x leaf_y
    if {$loads >= $tree_cluster_size || abs($leaf_x - $x) + abs($leaf_y - $y) > $reset_leaf_reach * $dbu} continue
    if {[catch {pin_arrival [$leaf getName]/X CLK slow} arrival]} continue
    if {abs($arrival - $aim) < $best_error} {
      set best $leaf_net
      set best_error [expr {abs($arrival - $aim)}]
    }
  }
  if {$best eq ""} {
    error "no CLK leaf buffer within reach of $name"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  pad [$register getName]/CLK [list pin_arrival [$register getName]/CLK CLK slow] $aim
  puts [format "%s clocked from %s, %.3f ns at the register against the middle of its registers, %.3f ns" \
    [$register getName] [$best getName] [pin_arrival [$register getName]/CLK CLK slow] $aim]
}

# LEGALIZE
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap|pad)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# POST-TREE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# The sign-off command scales the slow corner's capacitance by 1.12, and
# long nets between the domain fences came out over the limits by that much.
repair_design -slew_margin $drv_margin -cap_margin $drv_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# SAVE
write_db $out_dir/5_1_cts_slow.odb

# REPORTS
report_stage $out_dir/5_1_cts_slow_report.txt
