# Shared by the routed-layout ECO rounds: setup (eco.tcl) and hold
# (eco_hold.tcl).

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

# ROUTED DATABASE
# One corner, its extracted wiring and the constraints once the trees are
# built; the layout as it stands is reported, its nets' pins are noted, the
# fillers go and the global router runs. Returns the nets' pins.
proc eco_open {corner routed_report} {
  open_corner $corner $::env(ROUTE_ODB)
  read_spef $::env(ROUTE_SPEF)
  read_constraints
  report_stage $::out_dir/$routed_report
  set before [net_signatures]
  remove_fillers
  eco_global_route
  return $before
}

# GLOBAL ROUTE
# Resizing calls the global router back, which crashes unless it has routed
# in this session. Its guides are made again after the changes.
proc eco_global_route {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  dict for {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
}

# LEGALIZE AND ROUTE THE CHANGED NETS
# The placement is legal apart from the changed cells, so the placer moves
# only those and their neighbours, and only their nets lose their wires.
# Nets that keep their wires are left as they are by the router. The reports
# are named after the round.
# A pad swapped for a wider cell can overlap its neighbour, and the tree's
# cells are FIRM, so the legalizer would leave it there (run 33's first ECO
# round: clk_pad19455, swapped to a buf_16, over clk_pad09452). Such a pad
# may move for legalization, and its nets are routed again.
proc release_overlapping_pads {} {
  set released {}
  foreach pad [$::block getInsts] {
    if {![string match clk_pad* [$pad getName]] || [$pad getPlacementStatus] ne "FIRM"} continue
    set box [$pad getBBox]
    foreach other [$::block getInsts] {
      if {$other eq $pad || [[$other getMaster] isFiller]} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        $pad setPlacementStatus PLACED
        lappend released $pad
        puts "pad [$pad getName] overlaps [$other getName] and may move"
        break
      }
    }
  }
  return $released
}

proc eco_route_changes {before name} {
  set released [release_overlapping_pads]
  detailed_placement
  foreach pad $released {
    $pad setPlacementStatus FIRM
  }
  check_placement -verbose
  set after [net_signatures]
  set changed 0
  dict for {net_name pins} $after {
    if {![dict exists $before $net_name] || [dict get $before $net_name] ne $pins} {
      set wire [[$::block findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -congestion_report_file $::out_dir/${name}_congestion.rpt -allow_congestion
  route_and_fill $::out_dir/${name}_drc.rpt $::out_dir/${name}_antenna.rpt
}
