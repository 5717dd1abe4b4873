source [file join [file dirname [info script]] session.tcl]

# ROUTED DATABASE, SLOW CORNER, EXTRACTED
# The trees are balanced and setup is repaired here on the extracted wiring,
# with the slow corner's capacitance as the sign-off command takes it. The
# placement estimate read the top's trees 0.24 ns later and the group
# branches 0.1 ns earlier than extraction did, which no margin at the tree
# stage can follow.
open_corner slow $::env(ROUTE_ODB)
read_spef $::env(ROUTE_SPEF)
read_constraints
report_stage $out_dir/5_3_eco_routed_report.txt

# WIRING BEFORE THE CHANGES
# A net whose pins change or move loses its wires and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

remove_fillers

# GLOBAL ROUTE
# Resizing calls the global router back, which crashes unless it has routed
# in this session. Its guides are made again after the changes.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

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
  lassign [view_latency $corner clk] least most
  foreach group $groups {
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

set sides {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_(west|east)} [$inst getName]]} {
    set groups {}
    foreach tap [[[$inst findITerm X] getNet] getITerms] {
      if {![$tap isInputSignal]} continue
      foreach gate [[[[$tap getInst] findITerm X] getNet] getITerms] {
        if {![$gate isInputSignal]} continue
        foreach sink [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
          if {[[[$sink getInst] getMaster] isBlock]} {
            lappend groups [[$sink getInst] getName]
          }
        }
      }
    }
    dict set sides [$inst getName] [lsort -unique $groups]
  }
}
if {[dict size $sides] != 2} {
  error "expected two trunk branches, found [dict keys $sides]"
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
        replace_cell [$pad getName] $cell
        set trial [eval $measure]
        replace_cell [$pad getName] $master
        if {abs($trial) < abs($best_error)} {
          set best [list [$pad getName] $cell]
          set best_error $trial
        }
      }
    }
    if {$best eq ""} break
    replace_cell {*}$best
    puts [format "%s: %s now %s, %.3f ns off" $label {*}$best $best_error]
    set error $best_error
  }
}

# The top's two trees first: the padded gate's own pads bring its registers
# to the other tree's mean.
set centre_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  foreach {clock pattern} {CLK *u_core_gate* CLK_D4 *u_d4_gate*} {
    if {[string match $pattern [$inst getName]]} {
      dict set centre_gates $clock [$inst getName]
    }
  }
}
if {[dict size $centre_gates] != 2} {
  error "expected the centre CLK and CLK_D4 gates, found [dict keys $centre_gates]"
}
foreach {padded other} {CLK CLK_D4 CLK_D4 CLK} {
  set gate [dict get $centre_gates $padded]
  if {[llength [branch_pads $gate CLK]] > 0} {
    balance_pads "$padded tree" [list branch_pads $gate CLK] \
      [list expr "\[mean_latency $padded slow\] - \[mean_latency $other slow\]"]
  }
}
set top_latency [expr {([mean_latency CLK slow] + [mean_latency CLK_D4 slow]) / 2}]

dict for {branch groups} $sides {
  balance_pads "branch $branch ($groups)" [list branch_pads $branch] \
    [list expr "\[side_latency [list $groups] slow\] - $top_latency"]
}

# CLOCK PINS ON UPPER TREE NETS
# The tree builder hangs an occasional register on an upper-level net whose
# leaf buffers lie a millimetre apart, and that register's clock pin reached
# 270 ps of slew at the typical corner (the limit is 150 ps). Each such
# register moves to the nearest register leaf of the same tree with a load to
# spare.
set tree_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [register_leaf $inst]} {
    dict lappend tree_leaves [tree_source $inst] $inst
  }
}
set moved_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[[$sink getMaster] isSequential] && ![string match sg13g2_*lgcp* [[$sink getMaster] getName]]} {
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

# SLEW AND CAPACITANCE
# No repair_design here. Its new buffers' nets have no extracted wiring, so it
# sizes them on wire-load models (EST-0027): in run 13 it left a buf_1 on a
# net that routed to 0.27 pF, 1.72 ns of slew and 1.28 ns of delay on a CIC1
# add. The limits are kept with a margin at the route stage instead, where the
# long nets of run 8 (buffers that global placement had pushed out of the
# fences) no longer arise.

# SETUP ON THE EXTRACTED WIRING
# Sizing only: new cells would have no extracted wiring. Pin swaps are left
# out too: a swapped load pin has no node in the extracted wiring, so the
# timer saw it without its wire. In run 14 each round's swaps (39 and 28)
# were followed by 0.23 to 0.25 ns of setup lost once the nets were routed
# again and extracted; without them (run 15) the loss was gone.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_stage $out_dir/5_3_eco_report.txt

# LEGALIZE
# The placement is legal apart from the resized cells, so the placer moves
# only those and their neighbours, and only their nets lose their wires.
detailed_placement
check_placement

# ROUTING OF THE CHANGED NETS
# Nets that keep their wires are left as they are by the router.
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -congestion_report_file $out_dir/5_3_eco_congestion.rpt -allow_congestion
route_and_fill $out_dir/5_3_eco_drc.rpt $out_dir/5_3_eco_antenna.rpt

# SAVE
write_db $out_dir/5_3_eco.odb
