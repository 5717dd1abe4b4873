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
# Each group branch's pad cells are swapped for other sizes, one cell at a
# time, keeping each swap that brings its side nearer the top's mean latency.
# A swap keeps the nets, so their extracted wiring still holds.
set tolerance 0.05
set swap_cells [concat $pad_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set top_latency [expr {([mean_latency CLK slow] + [mean_latency CLK_D4 slow]) / 2}]

proc side_latency {groups corner} {
  set times {}
  lassign [view_latency $corner clk] least most
  foreach group $groups {
    set arrival [pin_arrival $group/clk CLK $corner]
    lappend times [expr {$arrival + $least}] [expr {$arrival + $most}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc branch_pads {branch} {
  set pads {}
  set iterm [[$::block findInst $branch] findITerm A]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad* [$driver getName]]} break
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

dict for {branch groups} $sides {
  set measure [list side_latency $groups slow]
  set error [expr {[eval $measure] - $top_latency}]
  puts [format "branch %s (%s): %.3f ns after the top, pads %s" $branch $groups $error \
    [lmap pad [branch_pads $branch] {[$pad getMaster] getName}]]
  while {abs($error) > $tolerance} {
    set best ""
    set best_error $error
    foreach pad [branch_pads $branch] {
      set master [[$pad getMaster] getName]
      foreach cell $swap_cells {
        if {$cell eq $master} continue
        replace_cell [$pad getName] $cell
        set trial [expr {[eval $measure] - $top_latency}]
        replace_cell [$pad getName] $master
        if {abs($trial) < abs($best_error)} {
          set best [list [$pad getName] $cell]
          set best_error $trial
        }
      }
    }
    if {$best eq ""} break
    replace_cell {*}$best
    puts [format "branch %s: %s now %s, %.3f ns after the top" $branch {*}$best $best_error]
    set error $best_error
  }
}

# CLOCK PINS ON UPPER TREE NETS
# The tree builder hangs an occasional register on an upper-level net whose
# leaf buffers lie a millimetre apart, and that register's clock pin reached
# 206 ps of slew at the typical corner (the limit is 150 ps). Each such
# register moves to the nearest leaf buffer of that net with a load to spare.
set moved_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkbuf_leaf_* [$sink getName]]} {
      lappend leaves $sink
    } elseif {[[$sink getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0} continue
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

# SETUP ON THE EXTRACTED WIRING
# Sizing only: new cells would have no extracted wiring.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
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
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $out_dir/5_3_eco_antenna.rpt]
if {$violations > 0} {
  repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
  check_antennas -report_file $out_dir/5_3_eco_antenna.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# SAVE
write_db $out_dir/5_3_eco.odb
