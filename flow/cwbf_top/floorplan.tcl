source [file join [file dirname [info script]] settings.tcl]

# NETLIST AND VIEWS
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(GROUP_VIEWS)
set out_dir $::env(STAGE_DIR)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $views/cwbf_group.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/cwbf_group_slow.lib
read_verilog $::env(TOP_NETLIST)
link_design cwbf_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SYNTHESIS BUFFERS
# Synthesis leaves about 9,000 buffers; the resizer buffers again after placement.
remove_buffers

# OUTLINE
# Four groups in a row along the south edge, the top's logic in a strip along
# the north edge, both sized from the group's abstract. Site 0.48 x 3.78 um. The group width is a whole number of sites, so channels of
# 29.76 um keep every group pin on the 0.48 um track grid.
set site_w 0.48
set row_h 3.78
set group_master [$db findMaster cwbf_group]
set group_w [um [$group_master getWidth]]
set group_h [um [$group_master getHeight]]
set gap 29.76                                 ;# channel between groups, at most 30
set edge 20.16                                ;# die edge to core in x, holds the ring
set edge_y 22.68                              ;# the same in y, on the row grid
set side 10.08                                ;# core edge to the outer groups
set south_rows 4                              ;# under the groups, three for input buffers
set halo 10.0                                 ;# above the groups' pin edge
set strip_utilization 0.56                    ;# the partitions' starting figure

set core_w [expr {2 * $side + 4 * $group_w + 3 * $gap}]

# The strip's height follows from the top's cell area at the planned
# utilization, each flop counted at the size of its scan twin, which it becomes
# before the grid is built.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set strip_rows [expr {int(ceil($cell_area / ($strip_utilization * $core_w * $row_h)))}]
set group_y [expr {$edge_y + $south_rows * $row_h}]
set group_top [expr {$group_y + $group_h}]
set strip_row0 [expr {int(ceil(($group_top + $halo - $edge_y) / $row_h))}]
set core_h [expr {($strip_row0 + $strip_rows) * $row_h}]
set die_w [expr {$core_w + 2 * $edge}]
set die_h [expr {$core_h + 2 * $edge_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $edge $edge_y [expr {$edge + $core_w}] [expr {$edge_y + $core_h}]]
puts [format "outline: die %.2f x %.2f um, group %.2f x %.2f um, strip %d rows for %.0f um2 of cells" \
  $die_w $die_h $group_w $group_h $strip_rows $cell_area]

# TRACKS
# The platform's tracks miss the cells' grid: 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# GROUPS
# Groups 2 and 3 are mirrored so that every group's east column, which holds
# its north pins, faces the centre.
for {set g 0} {$g < 4} {incr g} {
  set inst [$block findInst u_group$g]
  if {$inst == "NULL"} {
    error "instance u_group$g not found"
  }
  set x [expr {$edge + $side + $g * ($group_w + $gap)}]
  set orient [expr {$g < 2 ? "R0" : "MY"}]
  place_macro -macro_name u_group$g -location [list $x $group_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ROWS
# Cells go only in the south band and the north strip, so rows beside and
# between the groups are removed. The band's top row goes too: its Metal1 rail
# would lie on the groups' south edge and reach into their obstructions.
set band_low [expr {round(($group_y - $row_h) * $dbu)}]
set band_high [expr {round(($edge_y + $strip_row0 * $row_h) * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $band_low && $y < $band_high} {
    odb::dbRow_destroy $row
  }
}

# PINS
# Pins go in slots of six tracks along the north edge. Blocks of pins fill slots
# outwards from a start slot; a pin wired straight to a group takes the free
# slot nearest to that group's pin.
set slot 2.88
set slot_count [expr {int(($die_w - 2 * $edge) / $slot)}]
set centre_slot [expr {$slot_count / 2}]
set used [dict create]
set pin_layer [[$db getTech] findLayer Metal4]
set north_y $die_h

proc slot_x {index} {
  return [expr {$::edge + ($index + 0.5) * $::slot}]
}

proc free_slot {target step} {
  while {[dict exists $::used $target]} {
    incr target $step
  }
  if {$target < 0 || $target >= $::slot_count} {
    error "north edge has no free pin slot"
  }
  dict set ::used $target 1
  return $target
}

proc place_north {names first step} {
  set index $first
  foreach name $names {
    set index [free_slot $index $step]
    place_pin -pin_name $name -layer Metal4 -location [list [slot_x $index] $::north_y] \
      -pin_size {0.2 1.0} -placed_status
    incr index $step
  }
}

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

# Group pin that a port is wired to, or none.
proc group_iterm {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "cwbf_group"} {
      return $iterm
    }
  }
  return ""
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Modulator bits on the south edge, each under the group pin it feeds, on that pin's layer.
set south_ports [ports_like {mod_bit*}]
foreach name $south_ports {
  set iterm [group_iterm $name]
  if {$iterm == ""} {
    error "$name is not wired to a group"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  if {[$layer getDirection] != "VERTICAL"} {
    set layer $pin_layer
  }
  place_pin -pin_name $name -layer [$layer getName] -location [list [iterm_x $iterm] 0] \
    -pin_size {0.2 1.0} -placed_status
}

# Clock and reset at the centre, AHB-Lite to the west, stream to the east.
set centre_ports [ports_like {clk rst_n}]
set ahb_ports [concat [ports_like {hclk hresetn hsel hready hwrite htrans* hsize* hresp hreadyout}] \
  [ports_like {haddr*}] [ports_like {hwdata*}] [ports_like {hrdata*}]]
set stream_ports [concat [ports_like {out_clk out_valid out_ready}] [ports_like {out_i*}] \
  [ports_like {out_q*}]]
place_north $centre_ports $centre_slot 1

# Scan pins wired to a group sit over that group's pins.
set test_ports {}
foreach name [ports_like {test_mode scan_en scan_in* scan_out*}] {
  set iterm [group_iterm $name]
  if {$iterm == "" || $name == "test_mode" || $name == "scan_en"} {
    lappend test_ports $name
  } else {
    set target [expr {int(([iterm_x $iterm] - $edge) / $slot)}]
    set step [expr {$target < $centre_slot ? -1 : 1}]
    place_north [list $name] $target $step
  }
}
# The AHB-Lite and stream pins start 800 um out from the centre, which draws
# the bus logic west and the CLK_D4 chain east and leaves the middle of the
# strip to the datapath. At 400 um CLK missed by 18 ps after placement and the
# worst beam_sum path had 0.50 ns to spare; at 800 um, 0.12 ns and 0.76 ns.
set block_offset [expr {int(800.0 / $slot)}]
place_north $test_ports [expr {$centre_slot - 3}] -1
place_north $ahb_ports [expr {$centre_slot - $block_offset}] -1
place_north $stream_ports [expr {$centre_slot + $block_offset}] 1

set placed_ports [concat $south_ports $centre_ports $ahb_ports $stream_ports \
  [ports_like {test_mode scan_en scan_in* scan_out*}]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}

# CLOCK GATES AT THE TAPS
# Each group's CLK and CLK_D2 gates sit in the first strip row over that
# group's clock pins, and the top's own CLK gate and two CLK_D4 gates at the
# centre. The gate pairs of the top's other CLK_D4 taps sit beside the gates of the
# group whose trunk tap they share. The divider gates are the ones whose test
# enable is the test_mode port.
set strip_y [expr {$edge_y + $strip_row0 * $row_h}]
set centre_y [expr {$edge_y + ($strip_row0 + $strip_rows / 2) * $row_h}]
set centre_x [expr {$die_w / 2}]
set tap_gates {}
set centre_gates {}
set shared_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
    continue
  }
  set test_net [[$inst findITerm SCE] getNet]
  if {$test_net == "NULL" || [lsearch [lmap b [$test_net getBTerms] {$b getName}] test_mode] < 0} {
    continue
  }
  set sink ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "cwbf_group"} {
      set sink $iterm
    }
  }
  set shared ""
  foreach {tap group} $d4_taps {
    if {[string match "*.${tap}_gate.*" [$inst getName]] || [string match "*.${tap}_d4_gate.*" [$inst getName]]} {
      set shared $group
    }
  }
  if {$sink != ""} {
    lappend tap_gates [list [iterm_x $sink] $inst [[$sink getInst] getName] [[$sink getMTerm] getName]]
  } elseif {$shared != ""} {
    dict lappend shared_gates $shared $inst
  } else {
    lappend centre_gates $inst
  }
}
if {[llength $tap_gates] != 8} {
  error "expected two divider gates per group, found [llength $tap_gates]"
}
if {[llength [concat {*}[dict values $shared_gates]]] != [llength $d4_taps] || [llength $centre_gates] != 3} {
  error "expected a gate pair at each of the top's CLK_D4 taps and three centre gates"
}

# A fixed cell takes the orientation of the row it sits on, so that its rails match.
proc place_fixed {inst x y} {
  set x [expr {$::edge + round(($x - $::edge) / $::site_w) * $::site_w}]
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $::dbu)} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

set last_x -1e9
set group_end [dict create]
foreach tap [lsort -real -index 0 $tap_gates] {
  lassign $tap x inst group pin
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {max($x - $width / 2, $last_x)}]
  place_fixed $inst $x $strip_y
  set last_x [expr {$x + $width}]
  dict set group_end $group $last_x
  puts [format "tap gate %s for %s/%s at (%.2f, %.2f)" [$inst getName] $group $pin $x $strip_y]
}
dict for {group gates} $shared_gates {
  set x [dict get $group_end $group]
  foreach name [lsort [lmap inst $gates {$inst getName}]] {
    set inst [$block findInst $name]
    set x [expr {$x + 2 * $site_w}]
    place_fixed $inst $x $strip_y
    puts [format "tap gate %s beside %s at (%.2f, %.2f)" $name $group $x $strip_y]
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
  }
}
set x [expr {$centre_x - [llength $centre_gates] * 5.0}]
foreach inst $centre_gates {
  place_fixed $inst $x $centre_y
  puts [format "centre gate %s at (%.2f, %.2f)" [$inst getName] $x $centre_y]
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + 2 * $site_w}]
}

# SUM REGISTER
# The register that adds the four group sums is found by its fan-in: the first
# registers that every group's beam_sum pins reach. Left to the placer it
# landed over group 0, 1.9 mm from group 3; fixed in the strip's second row at
# the centre, between the groups' north pins, no beam_sum wire runs much beyond
# 1 mm.
proc registers_after {inst_name pattern} {
  set found {}
  set seen [dict create]
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort $found]
}

set sum_regs [registers_after u_group0 beam_sum*]
foreach g {1 2 3} {
  set reached [registers_after u_group$g beam_sum*]
  set common {}
  foreach name $sum_regs {
    if {$name in $reached} {
      lappend common $name
    }
  }
  set sum_regs $common
}
if {[llength $sum_regs] == 0} {
  error "no register is reached from every group's beam_sum"
}
# Each is spaced by the width of its scan twin, which replaces it before the grid.
proc scan_width {inst} {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
    set master [$::db findMaster $twin]
  }
  return [um [$master getWidth]]
}

set width 0.0
foreach name $sum_regs {
  set width [expr {$width + [scan_width [$block findInst $name]] + 4 * $site_w}]
}
set x [expr {$centre_x - $width / 2}]
foreach name $sum_regs {
  set inst [$block findInst $name]
  place_fixed $inst $x [expr {$strip_y + $row_h}]
  set x [expr {$x + [scan_width $inst] + 4 * $site_w}]
}
puts [format "sum register: %d bits at the centre, x %.1f to %.1f um" [llength $sum_regs] \
  [expr {$centre_x - $width / 2}] [expr {$centre_x + $width / 2}]]

# SAVE
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
write_verilog $out_dir/2_floorplan.v
