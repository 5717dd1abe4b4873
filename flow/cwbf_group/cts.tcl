source [file join [file dirname [info script]] common.tcl]

read_stage 5_place
read_timing

# CLOCK TREES
# Both trees are built from their ports. The tree builder puts the two SRAMs
# on a short macro tree of their own, ahead of the CLK_D2 registers, which
# only eases hold at their inputs and their read path.
lassign $cts_cluster cluster_size cluster_diameter
lassign $cts_gate_cluster gate_cluster_size gate_cluster_diameter
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# TREES BEHIND THE NEW CLOCK GATES
# Below each phase and window gate the tree builder puts a root buffer and
# leaves of four sinks or fewer, so the root buffer drives up to 16 leaves.
# The leaves are built again with up to eight sinks each, split in halves
# along the longer side until each part fits, and placed at their sinks'
# centre, so that the root buffer drives half as many.
proc sink_halves {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_halves [lrange $sorted 0 [expr {$half - 1}]] $limit] [sink_halves [lrange $sorted $half end] $limit]
}

proc gate_kind {name} {
  foreach {pattern kind} {u_phase_gates.* phase *.u_window_gate.* window *.u_shadow_gate.* shadow} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc rebuild_leaves {gate} {
  set block [ord::get_db_block]
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "[$gate getName] drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set root_net [[$root findITerm X] getNet]
  set sinks {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        lappend nets $out
        $iterm disconnect
        odb::dbInst_destroy $inst
        lappend ::dead_nets $out
      } else {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
        dict set ::gated_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  set master [[ord::get_db] findMaster $::gated_leaf_buffer]
  set count 0
  set limit [dict get $::gated_leaf_sinks [gate_kind [$gate getName]]]
  foreach part [sink_halves $sinks $limit] {
    set name "[$root getName]_leaf$count"
    set leaf [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $net
    set x 0
    set y 0
    foreach sink $part {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    $leaf setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $leaf setPlacementStatus PLACED
    incr count
  }
  return $count
}

set block [ord::get_db_block]
set ::dead_nets {}
set ::gated_pins {}
set leaf_count 0
foreach inst [$block getInsts] {
  if {[dict exists $::gated_leaf_sinks [gate_kind [$inst getName]]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr leaf_count [rebuild_leaves $inst]
  }
}
# The tree builder balanced the trees against each other with delay buffers,
# for the trees that it had built below the new gates. They all come out, and
# the ungated registers are padded again below. The settings' active gate
# clocks 208 registers through three levels and its shadow gates 13 or 14
# each through two, so the delay buffers had been kept ahead of the shadow
# gates to meet the active registers (run 37: shadow and active registers at
# 1.17 ns, extracted, slow, the group's latest CLK sinks, against 1.04 ns
# behind the phase and window gates). The active gate is moved one level up
# the tree instead (below), and the shadow registers launch into the active
# ones about 0.1 ns early, for hold repair to cover.
set delay_count 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    puts "[$inst getName] drives nothing, removed"
    odb::dbInst_destroy $inst
    incr delay_count
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  lappend ::dead_nets $output
  incr delay_count
}
puts "delay buffers of the tree builder taken out: $delay_count"
foreach net [lsort -unique $::dead_nets] {
  # a removed buffer whose output had no net leaves NULL here
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "leaves behind the phase and window gates: $leaf_count"

# THE SETTINGS' ACTIVE GATE
# Its clock pin goes from its leaf buffer to the net ahead of that buffer, so
# that its three levels start one level earlier. A leaf buffer left with no
# load goes too.
proc lift_gate {name} {
  set gate [sta::sta_to_db_inst [get_cells $name]]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "$name is not clocked from a buffer of the tree"
  }
  set parent [[$leaf findITerm A] getNet]
  set leaf_name [$leaf getName]
  $clock_pin disconnect
  $clock_pin connect $parent
  set loads [lmap iterm [$leaf_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts "$name clocked from [$parent getName], ahead of $leaf_name"
}
lift_gate u_cfg.u_active_gate.u_gate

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

# DUMMY LOADS OVER THE FANOUT LIMIT
# The tree builder adds dummy loads (clkload*) to balance its nets. Where the
# trees rebuilt above leave one on a net with more loads than Liberty's
# fanout limit, it goes: run 49 kept clkload0 as the ninth load of
# clknet_1_1__leaf_clk, and the sign-off command failed its fanout there.
# Run 51 took that one out, and its final group has no fanout violation.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] > $clock_fanout_limit} {
      puts "dummy load [$inst getName] removed from [[$iterm getNet] getName], [llength $loads] loads"
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "dummy loads removed from nets over the fanout limit: $removed"

# CLOCK ROOT PADDING
# Cells go in one at a time at a clock tree's root net.
# A root is port:NAME or the pin INSTANCE/PIN that drives the tree, and the
# pads are named after the tree
proc root_net {root} {
  set block [ord::get_db_block]
  lassign [split $root :] kind name
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    lassign [split $name /] inst pin
    set net [[[$block findInst $inst] findITerm $pin] getNet]
  }
  return [$net getName]
}

proc add_pad {tree root cell} {
  set before [lmap inst [get_cells ${tree}_pad*] {get_full_name $inst}]
  insert_buffer -net [root_net $root] -buffer_cell $cell -buffer_name ${tree}_pad -net_name ${tree}_pad
  set added [lmap inst [get_cells ${tree}_pad*] {
    expr {[get_full_name $inst] in $before ? [continue] : [get_full_name $inst]}
  }]
  if {[llength $added] != 1} {
    error "padding $tree added $added, not one cell"
  }
  lappend ::pads($tree) [lindex $added 0]
}

# remove_buffers with no match strips every buffer, the trees too
proc remove_pad {tree} {
  set name [lindex $::pads($tree) end]
  set ::pads($tree) [lrange $::pads($tree) 0 end-1]
  if {[llength [get_cells $name]] != 1} {
    error "no padding cell $name on $tree"
  }
  remove_buffers [get_cells $name]
}

proc try_pads {tree root cells margin_proc} {
  foreach cell $cells {
    add_pad $tree $root $cell
  }
  set margin [$margin_proc]
  foreach cell $cells {
    remove_pad $tree
  }
  return $margin
}

# Pads the tree until no cell, alone or followed by one more, adds 5 ps of room
proc pad_tree {tree root cells limit margin_proc} {
  set margin [$margin_proc]
  for {set step 0} {$step < $limit} {incr step} {
    set best_margin [expr {$margin + 0.005}]
    set best_cell ""
    foreach first $cells {
      foreach second [concat {{}} $cells] {
        set trial [try_pads $tree $root [concat $first $second] $margin_proc]
        if {$trial > $best_margin} {
          set best_margin $trial
          set best_cell $first
        }
      }
    }
    if {$best_cell eq ""} break
    add_pad $tree $root $best_cell
    set margin [$margin_proc]
    puts [format "%s pad %s: %.3f ns of room" $tree $best_cell $margin]
  }
}

# UNGATED REGISTERS
# The tree builder puts the CLK registers behind no gate on a tree of their
# own (clk_regs), which arrives some 0.4 ns before the registers behind the
# phase and window gates once the delay buffers are out. That tree is padded
# at its root until the ungated mean sits at the aim after the gated one at
# both corners.
# The sinks of a clock net through its buffers and delay cells
proc tree_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc ungated_pins {} {
  set pins {}
  foreach iterm [tree_sinks [[ord::get_db_block] findNet [root_net $::ungated_root]]] {
    dict set pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
  return $pins
}

proc ungated_offset {corner} {
  set ungated [ungated_pins]
  set early {}
  set late {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK] {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $ungated $name]} {
      lappend early $time
    } elseif {[dict exists $::gated_pins $name]} {
      lappend late $time
    }
  }
  if {[llength $early] == 0 || [llength $late] == 0} {
    error "no ungated or no gated CLK registers found"
  }
  expr {[tcl::mathop::+ {*}$early] / [llength $early] - [tcl::mathop::+ {*}$late] / [llength $late]}
}

proc ungated_margin {} {
  estimate_parasitics -placement
  set margin 1.0
  foreach corner {slow fast} {
    set margin [expr {min($margin, -abs([ungated_offset $corner] - $::ungated_aim))}]
  }
  return $margin
}

set ungated_net [$block findNet clk_regs]
if {$ungated_net eq "NULL"} {
  error "the tree builder left no clk_regs net"
}
set ungated_root ""
foreach iterm [$ungated_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set ungated_root "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
foreach corner {slow fast} {
  puts [format "ungated CLK registers after the gated ones, %s: %.3f ns" $corner [ungated_offset $corner]]
}
pad_tree clk_regs $ungated_root $ungated_pad_cells $ungated_pad_limit ungated_margin
foreach corner {slow fast} {
  puts [format "ungated CLK registers after the gated ones, padded, %s: %.3f ns" $corner [ungated_offset $corner]]
}

# EARLY OUTPUT REGISTERS
# The registers behind the beam-sum ports launch the top's four-way add,
# whose setup bound the top: at -0.185 ns in run 33, and still -0.14 ns
# before the last ECO round on run 34's views. They sat on the padded
# ungated tree at 1.17 ns (run 34, routed, slow), with 3.1 ns or more of
# setup slack at their own inputs. They move to a leaf of their own, fed
# from the ungated tree's root net ahead of its padding, and that leaf's root
# is padded until their mean latency meets the earliest register behind the
# phase and window gates at both corners, at the aim set for the estimate, so
# that the group's CLK spread does not grow. The output ports' own hold repair below sees the earlier launch.
# Padded against the earliest CLK register of all, they followed the shadow
# registers once those came early (run 40: 0.06 ns before the mean at the
# fast corner), and the ports' hold repair put a 0.69 ns delay cell on each
# beam_sum output, which failed the top's setup on the four-way add
# (-0.097 ns, run 41).
proc early_sinks {} {
  set pins {}
  foreach pin [get_fanin -to [get_ports $::early_output_ports] -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    error "no register drives $::early_output_ports"
  }
  return [lsort -unique $pins]
}

proc early_offset {corner} {
  set moved {}
  set others {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] CLK] {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $::early_names $name]} {
      lappend moved $time
    } elseif {[dict exists $::gated_pins $name]} {
      lappend others $time
    }
  }
  if {[llength $moved] != [dict size $::early_names] || [llength $others] == 0} {
    error "[llength $moved] of [dict size $::early_names] early registers and [llength $others] gated registers have a CLK latency"
  }
  expr {[tcl::mathop::+ {*}$moved] / [llength $moved] - [tcl::mathfunc::min {*}$others]}
}

proc early_margin {} {
  estimate_parasitics -placement
  set margin 1.0
  foreach corner {slow fast} {
    set margin [expr {min($margin, -abs([early_offset $corner] - [dict get $::early_aim $corner]))}]
  }
  return $margin
}

set early_iterms [early_sinks]
set ::early_names [dict create]
set x 0
set y 0
set left_nets {}
foreach iterm $early_iterms {
  dict set ::early_names [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  lappend left_nets [$iterm getNet]
  lassign [$iterm getAvgXY] ok sink_x sink_y
  set x [expr {$x + $sink_x}]
  set y [expr {$y + $sink_y}]
  $iterm disconnect
}
set prepad_net [$block findNet [root_net $ungated_root]]
set early_root [odb::dbInst_create $block [[ord::get_db] findMaster $early_root_buffer] early_out_root]
set early_root_net [odb::dbNet_create $block early_out_root_clk]
$early_root_net setSigType CLOCK
[$early_root findITerm A] connect $prepad_net
[$early_root findITerm X] connect $early_root_net
lassign [split [lindex [split $ungated_root :] 1] /] root_inst_name
$early_root setLocation {*}[[$block findInst $root_inst_name] getLocation]
$early_root setPlacementStatus PLACED
set early_leaf [odb::dbInst_create $block [[ord::get_db] findMaster $gated_leaf_buffer] early_out_leaf]
set early_net [odb::dbNet_create $block early_out_clk]
$early_net setSigType CLOCK
[$early_leaf findITerm A] connect $early_root_net
[$early_leaf findITerm X] connect $early_net
$early_leaf setLocation [expr {$x / [llength $early_iterms]}] [expr {$y / [llength $early_iterms]}]
$early_leaf setPlacementStatus PLACED
foreach iterm $early_iterms {
  $iterm connect $early_net
}
# a leaf left without loads goes with its net (the router stops on a net
# that has a driver alone)
foreach net [lsort -unique $left_nets] {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
  if {[llength $loads] > 0} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[llength [lsearch -all -inline -not [lmap load [[[$driver findITerm A] getNet] getITerms] {$load isInputSignal}] 0]] < 2} {
      error "removing [$driver getName] would leave its own driver without loads"
    }
    puts "leaf [$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts [format "early output registers: %d on early_out_leaf, %.3f ns after the earliest gated CLK register, slow" \
  [llength $early_iterms] [early_offset slow]]
pad_tree early_out pin:early_out_root/X $early_pad_cells $early_pad_limit early_margin
foreach corner {slow fast} {
  puts [format "early output registers after the earliest gated CLK register, padded, %s: %.3f ns" \
    $corner [early_offset $corner]]
}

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


# A strong driver goes in first and stays next to the root buffers' wire, so
# the padding cells ahead of it drive short wires only.
add_pad clk_d2 port:clk_d2 $clk_d2_root_driver
pad_tree clk_d2 port:clk_d2 $clk_d2_pad_cells $clk_d2_pad_limit pad_margin

# SRAM CLOCK PADDING
# The tree builder gives the two SRAMs a short macro tree of their own, and
# the CLK registers that write them (write_word, sram_address and the
# enables) sit on the ungated tree, which is padded to the gated registers
# above. Their launch then came 0.62 ns after the SRAMs' CLK_D2 edge on the
# routed group (run 34, item 7 report at the top: 0.539 ns after the common
# path's credit, against 0.45 ns). The SRAMs' own tree is padded below the
# CLK_D2 root until the latest register that writes an SRAM leads the SRAM's
# clock by the setting. The CLK_D2 registers and the read-side crossing are
# not on that branch and keep their padding. The read path from the SRAMs had
# 3.7 ns of setup slack on run 34 at the slow corner, and the hold repair
# below sees the SRAMs' later clock at their inputs.
# The aim is set on this stage's estimate, which read run 34's skew as
# 0.313 ns where the item 7 report at the top, extracted and with its 5% OCV
# less the common path's credit, found 0.539 ns: the aim of 0.08 ns stands
# for some 0.31 ns there.

proc sram_clock_root {} {
  set clock_pins [lmap inst [dict values [bank_macros]] {$inst findITerm A_CLK}]
  set net [[lindex $clock_pins 0] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
    if {[llength [lsearch -all -inline -not -exact [lmap pin [tree_sinks $parent] {expr {$pin in $clock_pins}}] 1]] > 0} break
    set net $parent
  }
  set sinks [tree_sinks $net]
  if {[llength $sinks] != [llength $clock_pins] || [llength [lsearch -all -inline -not -exact [lmap pin $clock_pins {expr {$pin in $sinks}}] 1]] > 0} {
    error "no net of the CLK_D2 tree reaches the SRAMs' clock pins alone"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "the SRAMs' clock net [$net getName] has no driver"
}

proc sram_margin {} {
  estimate_parasitics -placement
  return [expr {-abs([sram_write_skew slow] - $::sram_write_lead)}]
}

set sram_root [sram_clock_root]
puts [format "SRAM clock below %s; latest writing register after the SRAM clock, slow %.3f ns, fast %.3f ns" \
  $sram_root [sram_write_skew slow] [sram_write_skew fast]]
pad_tree sram_clk $sram_root $sram_pad_cells $sram_pad_limit sram_margin
puts [format "latest writing register after the SRAM clock, padded, slow %.3f ns, fast %.3f ns" \
  [sram_write_skew slow] [sram_write_skew fast]]
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  lassign [window $corner] least most
  set offset [crossing_offset $corner]
  puts [format "CLK_D2 after CLK at the read-side crossing, %s, estimated: %.3f ns, window %.3f to %.3f ns" \
    $corner $offset $least $most]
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
repair_hold_margins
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
