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
# group's clk and clk_d2 pins, at the taps of groups 0 and 3 also the pairs of
# the second CIC and the half-bands (a CLK gate for the reset stage and a
# CLK_D4 gate), and at the centre the top's own CLK gate and its two CLK_D4
# gates, the clutter filter's and output stream's east of the CLK logic and
# the other west of it.
set clk_net [[$block findBTerm clk] getNet]
set taps [dict create]
set tap_pairs [dict create]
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
  foreach {prefix shared} $d4_taps {
    if {[string match "*.${prefix}_*gate.*" [$inst getName]]} {
      set group $shared
      dict lappend tap_pairs $prefix $inst
    }
  }
  if {$group eq ""} {
    lappend centre_gates $inst
  } else {
    dict lappend taps $group $inst
  }
}
if {[dict size $taps] != 4 || [llength $centre_gates] != 3 || [dict size $tap_pairs] != [llength $d4_taps] / 2} {
  error "expected four group taps, a gate pair at each CLK_D4 tap and three centre gates"
}
foreach inst $centre_gates {
  if {[string match *.u_stream_d4_gate.* [$inst getName]]} {
    set top_stream_gate $inst
  } elseif {[string match *d4_gate* [$inst getName]]} {
    set top_d4_gate $inst
  } else {
    set top_clk_gate $inst
  }
}
set tap_d4_gates {}
set tap_reset_gates {}
dict for {prefix gates} $tap_pairs {
  foreach inst $gates {
    if {[string match *d4_gate* [$inst getName]]} {
      lappend tap_d4_gates $inst
    } else {
      lappend tap_reset_gates $inst
    }
  }
}
set top_gates [concat $centre_gates $tap_d4_gates $tap_reset_gates]

# TRUNK
# A one-axis H-tree along the strip: the root at the centre, a branch buffer
# midway between each side's two taps, and a buffer at each tap that drives
# only that tap's gates. Where a top pair shares a group's tap, a second
# buffer on the tap drives that pair alone. The centre tap hangs on the root.
# The padding that balances the centre's trees, or a top pair's, goes in
# ahead of its own buffer once the trees stand, where it is common to both
# gates of the pair.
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
set pair_buffers [dict create]
foreach side {west east} {
  set groups [set $side]
  set gates [concat {*}[lmap group $groups {dict get $taps $group}]]
  set branch_x [expr {([dict get $tap_x [lindex $groups 0]] + [dict get $tap_x [lindex $groups 1]]) / 2.0}]
  lassign [trunk_buffer $root_net $gates $branch_x $centre_y clk_trunk_$side] branch branch_net
  lappend branches $branch
  foreach group $groups {
    lassign [trunk_buffer $branch_net [dict get $taps $group] [dict get $tap_x $group] $tap_y clk_tap_$group] \
      - tap_net
    puts [format "tap %s at x %.1f um, branch %s at x %.1f um" $group [dict get $tap_x $group] $side $branch_x]
    foreach {prefix shared} $d4_taps {
      if {$shared ne $group} continue
      set pair [dict get $tap_pairs $prefix]
      lassign [centre_of $pair] pair_x
      lassign [trunk_buffer $tap_net $pair $pair_x $tap_y clk_tap_$prefix] pair_buffer
      dict set pair_buffers $prefix $pair_buffer
    }
  }
}
puts [format "trunk root and centre tap at (%.1f, %.1f) um" $centre_x $centre_y]

# GROUP CLOCK PINS
# The gates are the kit's one size and drove each group's clk pin at 0.26 ns
# of slew (run 22, slow corner), which slowed the group's own root buffers. A
# buffer beside each gate now drives the pin. A reset stage clocked by the
# gate stays on the gate's own net.
set pin_buffers [dict create]
foreach {group gates} $taps {
  foreach inst $gates {
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![[[$sink getInst] getMaster] isBlock]} continue
      set pin [[$sink getMTerm] getName]
      lassign [centre_of [list $inst]] x y
      set buffer [insert_buffer -buffer_cell $group_pin_buffer -net [[[$inst findITerm GCLK] getNet] getName] \
        -load_pins [get_pins $group/$pin] -location [list $x [expr {$y + 4.0}]] \
        -buffer_name clk_pin_${group}_$pin -net_name clk_pin_${group}_$pin]
      dict set pin_buffers $group $pin [get_full_name $buffer]
    }
  }
}

# Each reset stage clocked at a tap goes beside its gate, so that the gate's
# own net stays short: left where the placer put it in a trial, group 0's copy
# hung 0.05 pF on its gate and slowed the group's clock by about 0.25 ns.
foreach gate [concat {*}[dict values $taps]] {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set register [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match u_clkgen.rst_stage3_* [$register getName]]} continue
    lassign [[$gate findITerm GCLK] getAvgXY] ok x y
    $register setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
    $register setPlacementStatus PLACED
    puts "[$register getName] beside [$gate getName]"
  }
}

# LEAF TREES
# The tree builder starts at every clock source and would buffer the trunk
# again, so for this step alone the clocks are defined on the top's gates'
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
    if {[$iterm isOutputSignal] && [$iterm getInst] in $top_gates} {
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

foreach inst $top_gates {
  create_clock -name TREE_[$inst getName] -period 5.555 [get_pins "[$inst getName]/GCLK"]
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

# The gates are the kit's one size. Driving the first wires of their trees,
# the CLK_D4 gate reached 1.1 ns of slew, so each gate with a tree now drives
# only a buffer beside it, which takes over those wires, and out_clk hangs on
# the centre CLK_D4 gate's buffer. Every branch below a gate gains the same
# delay.
foreach inst [concat $centre_gates $tap_d4_gates] {
  set gclk_net [get_name [get_nets -of_objects [get_pins "[$inst getName]/GCLK"]]]
  lassign [centre_of [list $inst]] x y
  set root [insert_buffer -buffer_cell $trunk_buffer -net $gclk_net -location [list $x [expr {$y + 4.0}]] \
    -buffer_name ${gclk_net}_root -net_name ${gclk_net}_root]
  if {$inst eq $top_stream_gate} {
    set stream_root $root
  }
}
$out_input connect [[[$block findInst [get_full_name $stream_root]] findITerm X] getNet]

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

# The trees of one clock below different divider gates are not balanced yet,
# so a leaf is judged against the mean of its own gate's leaves.
proc leaf_means {leaves} {
  set arrivals [dict create]
  foreach leaf $leaves {
    lassign $leaf inst arrival divider
    dict lappend arrivals $divider $arrival
  }
  set means [dict create]
  dict for {divider values} $arrivals {
    dict set means $divider [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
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
        lappend leaves [list $inst $arrival [divider_of $inst]]
      }
    } else {
      lappend parents [list $inst $arrival]
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf buffers found on $clock"
  }
  set means [leaf_means $leaves]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst arrival divider
    set mean [dict get $means $divider]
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
  puts [format "late leaves on %s: %d moved" $clock $moved]
  dict for {divider mean} $means {
    puts [format "leaf mean below %s: %.3f ns" $divider $mean]
  }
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

# BALANCE
# Every tree of the top is brought to the groups' mean latency at the slow
# corner. At the centre the earlier trees are padded ahead of their gates to
# meet the latest, and the rest goes in ahead of the centre tap's buffer,
# where it is common to all three. Each CLK_D4 tap's tree is padded ahead
# of its pair's buffer.
proc tree_mean {gate corner} {
  if {![dict exists [tree_latencies $corner] $gate]} {
    error "no registers below $gate"
  }
  return [lindex [dict get [tree_latencies $corner] $gate] 0]
}

proc centre_mean {corner} {
  set means [lmap inst $::centre_gates {tree_mean [$inst getName] $corner}]
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

set group_latency [mean_latency GROUP_CLK slow]
puts [format "groups: %.3f ns slow" $group_latency]
foreach inst [concat $centre_gates $tap_d4_gates] {
  puts [format "tree below %s: %.3f ns slow" [$inst getName] [tree_mean [$inst getName] slow]]
}
# The aim sits a little under the latest tree, so that a pad's step lands
# around it rather than above it: in run 24's trial the CLK_D4 tree padded to
# the latest ended 0.056 ns after it.
set latest [tcl::mathfunc::max {*}[lmap inst $centre_gates {tree_mean [$inst getName] slow}]]
set own_pads 0
foreach inst $centre_gates {
  incr own_pads [llength [pad [$inst getName]/CLK [list tree_mean [$inst getName] slow] [expr {$latest - 0.02}]]]
}
set centre_pads [pad $centre_buffer/A {centre_mean slow} $group_latency]
puts "centre padding: $own_pads cells ahead of the gates, [llength $centre_pads] ahead of the centre tap"
dict for {prefix gates} $tap_pairs {
  set gate [lsearch -inline -glob [lmap inst $gates {$inst getName}] *d4_gate*]
  set tap_pads [pad [dict get $pair_buffers $prefix]/A [list tree_mean $gate slow] $group_latency]
  puts [format "tree below %s: %d padding cells ahead of its tap, %.3f ns slow" $gate [llength $tap_pads] \
    [tree_mean $gate slow]]
}

# If the top's centre trees came out later than the groups', the groups are
# padded instead, at each branch buffer's input, so that each tap stays
# common. A pad ahead of both branches would drive the whole trunk: one buf_2
# there reached 0.75 ns of slew and left the groups 0.44 ns late once
# extracted.
proc side_latency {groups corner} {
  set times {}
  foreach {clock pin} {CLK clk} {
    foreach group $groups {
      lassign [group_latency $corner $group/$pin] least most
      set arrival [pin_arrival $group/$pin $clock $corner]
      lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set top_latency [centre_mean slow]
foreach side {west east} branch $branches {
  set side_pads [pad $branch/A [list side_latency [set $side] slow] $top_latency]
  puts "group padding, $side branch: [llength $side_pads] cells"
}

# CLK_D2 AT THE TAPS
# The group's trees are balanced inside it for pins that see their edges
# together, so delay cells between each tap's CLK_D2 gate and its pin buffer
# bring the clk_d2 pin to the clk pin's arrival if it is earlier.
proc pin_offset {group corner} {
  return [expr {[pin_arrival $group/clk_d2 CLK_D2 $corner] - [pin_arrival $group/clk CLK $corner]}]
}

for {set g 0} {$g < 4} {incr g} {
  set offset_pads [pad [dict get $pin_buffers u_group$g clk_d2]/A [list pin_offset u_group$g slow] $clk_d2_offset]
  puts [format "u_group%d CLK_D2 padding: %d cells, clk_d2 pin %.3f ns after the clk pin" $g \
    [llength $offset_pads] [pin_offset u_group$g slow]]
}

# EARLY LEAVES
# A register leaf of the top's trees that reaches its registers well ahead
# of its gate's mean takes delay cells at its input, up to near the mean.
foreach clock {CLK CLK_D4} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![register_leaf $inst]} continue
    if {[catch {pin_arrival [$inst getName]/X $clock slow} arrival]} continue
    lappend leaves [list [$inst getName] $arrival [divider_of $inst]]
  }
  set means [leaf_means $leaves]
  set padded 0
  foreach leaf $leaves {
    lassign $leaf name arrival divider
    set mean [dict get $means $divider]
    if {$arrival > $mean - $early_leaf_margin} continue
    set leaf_pads [pad $name/A [list pin_arrival $name/X $clock slow] [expr {$mean - $early_leaf_margin / 2}]]
    incr padded [expr {[llength $leaf_pads] > 0}]
  }
  puts [format "early leaves on %s: %d padded" $clock $padded]
}

# FORWARDED CLOCK
# out_clk leaves from the output stream's CLK_D4 gate's root buffer, ahead
# of its tree, and is brought to the mean of that tree's registers by hand:
# repair_timing can crash where a clock is the data.
set out_pin [$out_driver getName]/A
set out_pads [pad $out_pin [list pin_arrival [$out_driver getName]/X CLK_D4 slow] \
  [tree_mean [$top_stream_gate getName] slow]]
puts "out_clk padding: [llength $out_pads] cells"

# RESET STAGES
# The rst_stage3 copies are CLK registers whose recovery and removal paths
# reach registers of a divided clock: the centre tap's CLK_D4 registers for
# rst_stage3_core and rst_stage3_stream, the registers of their own tap for
# rst_stage3_cic2 and rst_stage3_halfband, and a group's CLK and CLK_D2
# registers for each group's copy, which that group's CLK gate clocks. These
# are launch-to-capture paths of the specification's limit, and each copy
# shares its tap with the registers that it resets. Each is brought to the
# middle of their range, so that its recovery and removal sides have the
# same room: the two centre copies move to the latest buffer of the centre
# CLK tree within reach, with a load to spare, that is no later than that
# middle, the others to their gates, and delay cells make up the rest.
proc load_middle {pins clock corner} {
  set times [lmap pin $pins {pin_arrival $pin $clock $corner}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc group_range {group corner} {
  set times {}
  foreach {clock pin} {CLK clk CLK_D2 clk_d2} {
    lassign [group_latency $corner $group/$pin] least most
    set arrival [pin_arrival $group/$pin $clock $corner]
    lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

set reset_aims {}
foreach name {u_clkgen.rst_stage3_core u_clkgen.rst_stage3_stream u_clkgen.rst_stage3_cic2 u_clkgen.rst_stage3_halfband} {
  set loads [reset_loads [reset_register $name] CLK_D4]
  if {[llength $loads] == 0} {
    error "$name resets no CLK_D4 register"
  }
  lappend reset_aims $name [load_middle $loads CLK_D4 slow]
  puts [format "%s resets %d CLK_D4 registers" $name [llength $loads]]
}
for {set g 0} {$g < 4} {incr g} {
  lappend reset_aims u_clkgen.rst_stage3_group$g [group_range u_group$g slow]
}
foreach {name aim} $reset_aims {
  set aim [reset_aim_cap $name $aim]
  set register [reset_register $name]
  set clock_pin [$register findITerm CLK]
  if {$name in {u_clkgen.rst_stage3_core u_clkgen.rst_stage3_stream}} {
    # any buffer of the centre CLK tree within reach that is no later than
    # the aim, the latest first, since delay cells can only add
    lassign [$clock_pin getAvgXY] ok x y
    set best ""
    set best_arrival -1e9
    foreach buffer [$block getInsts] {
      if {![regexp {^(clkbuf_|delaybuf_)} [$buffer getName]] || [tree_source $buffer] ne [$top_clk_gate getName]} continue
      set buffer_net [[$buffer findITerm X] getNet]
      set loads [llength [lsearch -all -inline -not [lmap load [$buffer_net getITerms] {$load isInputSignal}] 0]]
      lassign [[$buffer findITerm X] getAvgXY] ok buffer_x buffer_y
      if {$loads >= $tree_cluster_size || abs($buffer_x - $x) + abs($buffer_y - $y) > $reset_leaf_reach * $dbu} continue
      if {[catch {pin_arrival [$buffer getName]/X CLK slow} arrival]} continue
      if {$arrival <= $aim + 0.02 && $arrival > $best_arrival} {
        set best $buffer_net
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      error "no CLK tree buffer within reach of $name that is no later than its aim"
    }
    $clock_pin disconnect
    $clock_pin connect $best
  }
  estimate_parasitics -placement
  pad [$register getName]/CLK [list pin_arrival [$register getName]/CLK CLK slow] $aim
  puts [format "%s clocked from %s, %.3f ns at the register against the middle of its registers, %.3f ns" \
    [$register getName] [[$clock_pin getNet] getName] [pin_arrival [$register getName]/CLK CLK slow] $aim]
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
