source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ROUTED DATABASE, SLOW CORNER, EXTRACTED
# The trees are balanced and setup is repaired here on the extracted wiring,
# with the slow corner's capacitance as the sign-off command takes it. The
# placement estimate read the top's trees 0.24 ns later and the group
# branches 0.1 ns earlier than extraction did, which no margin at the tree
# stage can follow.
set before [eco_open slow 5_3_eco_routed_report.txt]

# CLOCK BALANCE
# The pad cells ahead of the top's padded gate, then those of each group
# branch, are swapped for other sizes, one cell at a time, keeping each swap
# that brings the top's two trees together and each side nearer the top's
# mean latency.
# A swap keeps the nets, so their extracted wiring still holds.
# The tree stage's pads (sg13g2_dlygate4sd3_1 at 0.58 ns, sg13g2_dlygate4sd1_1
# at 0.22 ns, at light load and the slow corner) leave a 0.36 ns step that one
# swap could not split: in run 14 the CLK tree stayed 0.157 ns after CLK_D4,
# and the reset stages on it were 0.575 ns after the CLK_D4 registers that
# they reset. sg13g2_dlygate4sd2_1 (0.30 ns) and sg13g2_buf_1 fill the steps.
set tolerance 0.05
set swap_cells [concat $pad_cells {sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]

proc side_latency {groups corner} {
  set times {}
  foreach group $groups {
    lassign [group_latency $corner $group/clk] least most
    set arrival [pin_arrival $group/clk CLK $corner]
    lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc branch_pads {branch {pin A}} {
  set pads {}
  set iterm [[$::block findInst $branch] findITerm $pin]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad* [$driver getName]]} break
    # a pad that drives more than this chain is common to others
    if {[llength [[$iterm getNet] getITerms]] > 2} break
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
  return $pads
}

# The groups below each trunk branch. A tap's buffer drives the group's
# gates and, at a shared tap, a top pair's buffer; each gate drives a buffer
# at the group's pin, with delay cells between them on CLK_D2. The walk
# follows buffers, delay cells and gates down to the blocks, and stops at
# registers.
proc blocks_below {net depth} {
  set blocks {}
  if {$depth == 0 || $net eq "NULL"} {
    return $blocks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend blocks [$inst getName]
    } elseif {![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend blocks {*}[blocks_below [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $blocks]
}

set sides {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_(west|east)} [$inst getName]]} {
    dict set sides [$inst getName] [blocks_below [[$inst findITerm X] getNet] 12]
  }
}
if {[dict size $sides] != 2} {
  error "expected two trunk branches, found [dict keys $sides]"
}
dict for {branch groups} $sides {
  if {[llength $groups] != 2} {
    error "expected two groups below $branch, found $groups"
  }
  puts "branch $branch: $groups"
}

# A swap leaves the divided clocks' latency where it was: the timer keeps a
# generated clock's source latency until the arrivals are invalidated. In a
# trial on run 28's routed layout, a buf_2 ahead of u_d4_gate swapped for a
# dlygate4sd3_1 moved the CLK arrival at the gate by 0.476 ns, and the mean
# latency of its CLK_D4 registers by 0.0001 ns until sta::arrivals_invalid
# (or sta::delays_invalid, at twice the time), then by 0.494 ns. Run 28's
# first round, without this, swapped that pad so, seeing 0.086 ns off before
# and after. Each swap is measured on arrivals searched again.
proc swap_cell {name cell} {
  replace_cell $name $cell
  sta::arrivals_invalid
}

# Swaps one pad cell at a time among the pads given, keeping each swap that
# brings the measure nearer zero.
proc balance_pads {label pads_command measure} {
  set error [eval $measure]
  puts [format "%s: %.3f ns off, pads %s" $label $error \
    [lmap pad [eval $pads_command] {[$pad getMaster] getName}]]
  while {abs($error) > $::tolerance} {
    set best ""
    set best_error $error
    foreach pad [eval $pads_command] {
      set master [[$pad getMaster] getName]
      foreach cell $::swap_cells {
        if {$cell eq $master} continue
        swap_cell [$pad getName] $cell
        set trial [eval $measure]
        swap_cell [$pad getName] $master
        if {abs($trial) < abs($best_error)} {
          set best [list [$pad getName] $cell]
          set best_error $trial
        }
      }
    }
    if {$best eq ""} break
    swap_cell {*}$best
    puts [format "%s: %s now %s, %.3f ns off" $label {*}$best $best_error]
    set error $best_error
  }
}

# The centre's three trees first: each padded gate's own pads bring its
# registers to the other two trees' mean. Then the pads ahead of the centre tap
# and ahead of each top pair's buffer bring those trees to the groups' mean,
# and each branch's pads bring its groups to the centre's mean.
proc gate_named {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no gate $pattern"
}

proc gate_mean {gate} {
  return [lindex [dict get [tree_latencies slow] $gate] 0]
}

proc centre_mean {} {
  return [expr {([gate_mean $::core_gate] + [gate_mean $::d4_gate] + [gate_mean $::stream_gate]) / 3}]
}

proc others_mean {gate} {
  set others [lsearch -all -inline -not -exact [list $::core_gate $::d4_gate $::stream_gate] $gate]
  return [expr {[tcl::mathop::+ {*}[lmap other $others {gate_mean $other}]] / [llength $others]}]
}

proc groups_mean {} {
  return [side_latency {u_group0 u_group1 u_group2 u_group3} slow]
}

set core_gate [gate_named u_clkgen.u_core_gate.*]
set d4_gate [gate_named u_clkgen.u_d4_gate.*]
set stream_gate [gate_named u_clkgen.u_stream_d4_gate.*]
foreach padded [list $core_gate $d4_gate $stream_gate] {
  if {[llength [branch_pads $padded CLK]] > 0} {
    balance_pads "$padded tree" [list branch_pads $padded CLK] \
      [list expr "\[gate_mean $padded\] - \[others_mean $padded\]"]
  }
}
set centre_buffer ""
foreach inst [$block getInsts] {
  if {[string match clk_trunk_centre* [$inst getName]]} {
    set centre_buffer [$inst getName]
  }
}
if {[llength [branch_pads $centre_buffer]] > 0} {
  balance_pads "centre tap" [list branch_pads $centre_buffer] {expr {[centre_mean] - [groups_mean]}}
}
foreach {prefix group} $d4_taps {
  set gate [gate_named *.${prefix}_d4_gate.*]
  set pair_buffer ""
  foreach inst [$block getInsts] {
    if {[string match clk_tap_${prefix}* [$inst getName]]} {
      set pair_buffer [$inst getName]
    }
  }
  if {$pair_buffer ne "" && [llength [branch_pads $pair_buffer]] > 0} {
    balance_pads "$gate tree" [list branch_pads $pair_buffer] \
      [list expr "\[gate_mean $gate\] - \[side_latency $group slow\]"]
  }
}
set top_latency [centre_mean]

dict for {branch groups} $sides {
  balance_pads "branch $branch ($groups)" [list branch_pads $branch] \
    [list expr "\[side_latency [list $groups] slow\] - $top_latency"]
}

# RESET STAGES
# The tree stage clocks each rst_stage3 copy at the middle of the range of
# the divided-clock registers that it resets, on the placement estimate. On
# the extracted wiring of run 16, rst_stage3_core ended 0.502 ns after the
# earliest of them (item 7, limit 0.5 ns). The two centre copies move to the
# leaf of the centre CLK tree within reach, with a load to spare, whose
# extracted arrival is nearest that middle here, where that is nearer than
# where they are. A stage that the tree stage padded may go back onto its own
# leaf, ahead of the pads: in a trial on run 16's layout both stages sat
# behind a buf_2 pad 0.10 and 0.11 ns late, which no swap of that pad could
# mend. Pads left without loads go below. A moved clock net is routed again,
# and the next round measures it extracted. The pads of every copy that
# stays are then swapped toward the middle.
proc reset_middle {name} {
  if {[regexp {rst_stage3_(group\d)$} $name -> group]} {
    set times {}
    foreach {clock pin} {CLK clk CLK_D2 clk_d2} {
      lassign [group_latency slow u_$group/$pin] least most
      set arrival [pin_arrival u_$group/$pin $clock slow]
      lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
    }
  } else {
    set times [lmap pin [reset_loads [reset_register $name] CLK_D4] {pin_arrival $pin CLK_D4 slow}]
  }
  return [reset_aim_cap $name [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

set moved_stages {}
foreach name {u_clkgen.rst_stage3_core u_clkgen.rst_stage3_stream} {
  set reset_aim [reset_middle $name]
  set register [reset_register $name]
  set clock_pin [$register findITerm CLK]
  set own_net [$clock_pin getNet]
  # the leaf ahead of the tree stage's pads, if it padded the register
  set own_leaf ""
  set net $own_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set own_leaf $driver
  if {$own_leaf eq "" || ![string match clkbuf_leaf_* [$own_leaf getName]]} {
    puts "[$register getName] stays on [$own_net getName]"
    continue
  }
  set source [tree_source $own_leaf]
  set own [pin_arrival [$register getName]/CLK CLK slow]
  set best ""
  set best_error [expr {abs($own - $reset_aim)}]
  lassign [$clock_pin getAvgXY] ok x y
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]] || [tree_source $leaf] ne $source} continue
    set leaf_net [[$leaf findITerm X] getNet]
    if {$leaf_net eq $own_net} continue
    set loads [llength [lsearch -all -inline -not [lmap load [$leaf_net getITerms] {$load isInputSignal}] 0]]
    # its own leaf keeps its load count, the pads going
    if {$leaf eq $own_leaf} {
      incr loads -1
    }
    lassign [[$leaf findITerm X] getAvgXY] ok leaf_x leaf_y
    if {$loads >= $tree_cluster_size || abs($leaf_x - $x) + abs($leaf_y - $y) > $reset_leaf_reach * $dbu} continue
    set arrival [pin_arrival [$leaf getName]/X CLK slow]
    if {abs($arrival - $reset_aim) < $best_error} {
      set best $leaf_net
      set best_error [expr {abs($arrival - $reset_aim)}]
    }
  }
  if {$best eq ""} {
    puts [format "%s stays on %s: %.3f ns against the middle of its registers, %.3f ns" \
      [$register getName] [$own_net getName] $own $reset_aim]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend moved_stages $name
  puts [format "%s moved from %s (%.3f ns) to %s, whose leaf is %.3f ns from the middle of its registers, %.3f ns" \
    [$register getName] [$own_net getName] $own [$best getName] $best_error $reset_aim]
}
# A register's name holds a '$' (rst_stage3_core$_DFF_PN0_), so the
# measure is a command of its own rather than an expression built as text.
proc reset_error {register middle} {
  return [expr {[pin_arrival $register/CLK CLK slow] - $middle}]
}
foreach name {core stream cic2 halfband group0 group1 group2 group3} {
  set name u_clkgen.rst_stage3_$name
  if {$name in $moved_stages} continue
  set register [reset_register $name]
  if {[llength [branch_pads [$register getName] CLK]] > 0} {
    balance_pads $name [list branch_pads [$register getName] CLK] \
      [list reset_error [$register getName] [reset_middle $name]]
  }
}

# CLOCK PINS ON UPPER TREE NETS
# The tree builder hangs an occasional register on an upper-level net whose
# leaf buffers lie a millimetre apart, and that register's clock pin reached
# 270 ps of slew at the typical corner (the limit is 150 ps). The route
# stage's long-wire repair puts repeaters (wire*) on such nets too: in run 16
# one drove u_halfband1.next_even 1.45 mm away, 300 ps of slew. Each register
# on an upper net or a repeater of a tree moves to the nearest register leaf
# of the same tree with a load to spare.
set tree_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [register_leaf $inst]} {
    dict lappend tree_leaves [tree_source $inst] $inst
  }
}
# The reset stages are left where the reset stage balance above set them:
# the tree stage hangs them on an upper net on purpose, and in run 28 this
# move took rst_stage3_core off the net that the balance had kept (0.101 ns
# of clock-pin slew there, slow corner).
set reset_stages [lmap name {core stream cic2 halfband group0 group1 group2 group3} {
  [reset_register u_clkgen.rst_stage3_$name] getName}]
set moved_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_[0-9]|wire[0-9])} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isSequential] && ![string match sg13g2_*lgcp* [[$sink getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "CLK" && [$sink getName] ni $reset_stages} {
      lappend registers $iterm
    }
  }
  set source [tree_source $inst]
  if {[llength $registers] == 0 || ![dict exists $tree_leaves $source]} continue
  set leaves [dict get $tree_leaves $source]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      set loads [llength [lsearch -all -inline -not [lmap load [$leaf_net getITerms] {$load isInputSignal}] 0]]
      if {$loads >= $tree_cluster_size} continue
      lassign [[$leaf findITerm A] getAvgXY] ok leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    puts [format "clock pin %s/%s from %s to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$best getName]]
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
puts "clock pins moved to leaf buffers: $moved_sinks"

# A repeater or pad left without loads goes, and its net with it, since the
# router stops on a net with a driver alone (DRT-0222 in a trial on run 16's
# layout). One that fed only such a cell goes in the next pass.
set dropped 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|clk_pad)[0-9]} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {[llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 0} {
      lappend unloaded $inst
    }
  }
  if {[llength $unloaded] == 0} break
  foreach inst $unloaded {
    set net [[$inst findITerm X] getNet]
    puts "[$inst getName] without loads removed with [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "repeaters and pads without loads removed: $dropped"

# SLEW AND CAPACITANCE
# No repair_design here. Its new buffers' nets have no extracted wiring, so it
# sizes them on wire-load models (EST-0027): in run 13 it left a buf_1 on a
# net that routed to 0.27 pF, 1.72 ns of slew and 1.28 ns of delay on a CIC1
# add. The limits are kept with a margin at the route stage instead, where the
# long nets of run 8 (buffers that global placement had pushed out of the
# fences) no longer arise.
# The route stage's estimate can still miss a net by half: in run 33 a buf_1
# that the placement stage's fanout repair had put in the reset bypass drove
# 1.1 mm to the stream and half-band resets, 0.61 pF and 3.95 ns of slew on
# the extracted wiring (limits 0.3 pF and 2.51 ns), which sign-off failed.
# Each driver of a pin over either limit on the extracted wiring is sized up
# one step at a time until its pins meet the limits or no larger size of its
# kind is left. Sizing keeps the net, whose extracted wiring still holds.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "electrical report line not understood: $line"
    }
  }
  return [lsort -unique $pins]
}

proc violator_driver {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "electrical violator $name names [llength $pin] pins"
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "electrical violator $name is on no net"
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# The functional constraints hold test_mode and scan_en at 0, and a net held
# constant is not judged for capacitance (the shift mode found run 33's net
# at 0.61 pF, the functional mode did not), so both are freed meanwhile.
unset_case_analysis [get_ports {test_mode scan_en}]
set sized_drivers 0
set unsized {}
for {set step 0} {$step < 4} {incr step} {
  set violators [electrical_violators]
  if {[llength $violators] == 0} break
  set drivers [dict create]
  foreach name $violators {
    set driver [violator_driver $name]
    if {[llength $driver] != 1} {
      dict set unsized $name "no cell drives it"
      continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
  }
  set changed 0
  dict for {inst name} $drivers {
    set cell [get_cells $inst]
    set master [get_property $cell ref_name]
    if {[sta::is_clock [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]} {
      dict set unsized $name "driven by clock cell $inst ($master)"
      continue
    }
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family size]} {
      dict set unsized $name "driven by $inst ($master), which has no sizes"
      continue
    }
    set larger {}
    foreach lib_cell [get_lib_cells */${family}_*] {
      if {[regexp {_(\d+)$} [get_name $lib_cell] -> other] && $other > $size} {
        lappend larger $other
      }
    }
    if {[llength $larger] == 0} {
      dict set unsized $name "driven by $inst ($master), the largest of its kind"
      continue
    }
    set next ${family}_[lindex [lsort -integer $larger] 0]
    replace_cell $inst $next
    puts "electrical limits: $inst from $master to $next for $name"
    dict unset unsized $name
    incr changed
    incr sized_drivers
  }
  if {$changed == 0} break
}
set left [electrical_violators]
puts "electrical limits: $sized_drivers sizings, [llength $left] pins still over"
foreach name $left {
  puts "electrical limits: $name still over[expr {[dict exists $unsized $name] ? ", [dict get $unsized $name]" : ""}]"
}
# A net still over the limits loses its wires and is routed again with the
# changed nets below. In run 43 the global router had taken a few nets near
# a group's north edge round that group, along the die's south edge (0.60 pF
# on a net whose pins are 160 um apart), with no overflow; the nets of the
# resized drivers came back short when routed again, and the one whose
# driver was the largest of its kind stayed 0.15 ns over the slew limit.
set rerouted 0
foreach name $left {
  set driver [violator_driver $name]
  if {[llength $driver] != 1} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts "electrical limits: [$net getName] to be routed again"
    incr rerouted
  }
}
puts "electrical limits: $rerouted nets to be routed again"
set_case_analysis 0 [get_ports {test_mode scan_en}]

# SETUP ON THE EXTRACTED WIRING
# Sizing only: new cells would have no extracted wiring. Pin swaps are left
# out too: a swapped load pin has no node in the extracted wiring, so the
# timer saw it without its wire. In run 14 each round's swaps (39 and 28)
# were followed by 0.23 to 0.25 ns of setup lost once the nets were routed
# again and extracted; without them (run 15) the loss was gone.
set eco_setup_margin 0.1
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

# WEAK DRIVERS ON LONG NETS
# Sizing cannot help a gate that the kit makes in one size only, such as
# sg13g2_xnor2_1, when it drives a long net. In run 16 one in the beam sum's
# add drove 0.079 pF over 285 um (0.85 ns, 1.03 ns of slew) and was the worst
# path after both rounds' sizing. On each path still short of the sizing's
# margin after sizing, such a driver (not a buffer, which is a repeater
# already) on a net of over 0.04 pF with over 0.3 ns of slew gets a buffer
# beside it that takes all of its loads. The new nets are routed with the
# other changed nets. Each later round sizes the earlier round's buffers on
# their extracted wiring and buffers what that round left showing: in trial
# D, with the first round alone, the beam sum's next xnor2_1 (0.045 pF,
# 0.61 ns of slew) left setup at -0.003 ns.
set weak_net_cap 0.04                     ;# pF
set weak_slew 0.3                         ;# ns at the driver, slow corner
set weak_buffers 0
set scene [sta::cmd_scene]
# The nets are kept with their driver pins: a load's name written out, such
# as u_mixer.msin_held\[7\]$_DFF_PN0_/D, reads back as a pattern that finds
# no pin (run 28, whose insert_buffer then had no loads and stopped the
# round), so the loads are taken from the net itself.
set weak_nets [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family size] || $family eq "sg13g2_buf"} continue
    if {[get_property $pin slew_max] < $weak_slew} continue
    set larger [lsearch -all -inline -not [lmap cell [get_lib_cells */${family}_*] {
      regexp {_(\d+)$} [get_name $cell] -> other; expr {$other > $size}}] 0]
    if {[llength $larger] > 0} continue
    set net [get_nets -of_objects $pin]
    if {[$net capacitance $scene max] < $weak_net_cap * 1e-12} continue
    if {![dict exists $weak_nets [get_full_name $net]]} {
      dict set weak_nets [get_full_name $net] $pin
    }
  }
}
dict for {name driver} $weak_nets {
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "weak driver [get_full_name $driver]: no loads found on $name"
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
    -buffer_name eco_weak$::env(ECO_ROUND)_$weak_buffers -net_name eco_weak$::env(ECO_ROUND)_$weak_buffers \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  puts [format "weak driver %s on %s: %d loads moved to %s" \
    [get_full_name $driver] $name [llength $loads] [get_full_name $buffer]]
  incr weak_buffers
}
puts "weak drivers buffered: $weak_buffers"
report_stage $out_dir/5_3_eco_report.txt

eco_route_changes $before 5_3_eco

# SAVE
write_db $out_dir/5_3_eco.odb
