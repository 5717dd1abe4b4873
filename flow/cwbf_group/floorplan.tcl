source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_views
read_verilog $build/synth/1_2_yosys.v
link_design cwbf_group
read_timing

# TIE CELLS AND ABC BUFFERS
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# SHARED TIES AT THE SRAMS
# repair_tie_fanout gives every constant pin its own tie cell, and each SRAM
# has some 110 of them (byte masks, BIST inputs, delay selects), all along its
# pin edge: 224 of the group's 300 ties, 1,200 um2 of cells in the crowded
# channel at the SRAMs' pins. Neighbouring pins of one kind share a tie cell,
# counted along the edge, up to half the kit's fanout limit of 8: each pin
# brings its antenna diode onto the net at placement, and a diode's input
# counts as a load.
set tie_fanout 4
set shared_ties 0
foreach sram_inst [dict values [bank_macros]] {
  foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set tied {}
    foreach iterm [$sram_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} continue
      set tie [[lindex $drivers 0] getInst]
      if {[[$tie getMaster] getName] ne $cell} continue
      lappend tied [list [[[$iterm getMTerm] getBBox] xMin] $iterm $tie $net]
    }
    set tied [lsort -integer -index 0 $tied]
    for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
      set keeper_net [lindex $tied $first 3]
      foreach entry [lrange $tied [expr {$first + 1}] [expr {$first + $tie_fanout - 1}]] {
        lassign $entry x iterm tie net
        $iterm disconnect
        $iterm connect $keeper_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr shared_ties
      }
    }
  }
}
puts "tie cells at the SRAMs taken out by sharing: $shared_ties"

# CORE SIZE
# Every flop is counted at the size of its scan twin, which it becomes before
# the grid is built, so the core starts at its planned utilization with scan in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_size core_width core_height
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $core_utilization_limit} {
  error [format "the cells fill %.1f%% of the core, over %.1f%%" $utilization $core_utilization_limit]
}
lassign $core_margin margin_x margin_y
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "core %.2f x %.2f um, cells %.0f um2 with scan, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
lassign $track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# DELAY BANKS
# Both banks stay upright so that their Metal4 supply pins cross the Metal5
# straps. Bank 0 is flipped so that both pin edges face the central band.
set bank_height [expr {[[$db findMaster $sram] getHeight] / double($dbu)}]
dict for {index inst} [bank_macros] {
  set orientation [dict get $bank_orientation $index]
  if {$orientation eq "MX"} {
    set y $core_lly
  } else {
    set y [expr {$core_ury - $bank_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

lassign $bank_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# The modulator bits enter on the south edge, in the east column that bank 0
# leaves free. Everything else leaves on the north edge above the same column.
set east_column [expr {[[[dict get [bank_macros] 0] getBBox] xMax] / double($dbu) + $halo_x}]
set south {}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match $south_pins $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$east_column-$core_urx
set_io_pin_constraint -pin_names $north -region top:$east_column-$core_urx
place_pins -hor_layers {Metal3 Metal5} -ver_layers $pin_layers -min_distance $pin_spacing \
  -corner_avoidance $halo_x

write_stage 2_floorplan
