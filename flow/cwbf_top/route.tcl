source [file join [file dirname [info script]] session.tcl]

# CLOCK TREE DATABASE, SLOW CORNER
# Repair here is at the slow corner. The fast corner's hold was repaired after
# the tree with a margin, and is measured again on the final layout.
open_corner slow $::env(CTS_ODB)
read_constraints

# PINS INSIDE THE DIE
# The floorplan centres each pin on the die edge, so half of it lies outside.
# Each is placed again on the same track, drawn in by half its length.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set shift [expr {max([$die yMin] - [$box yMin], 0) - max([$box yMax] - [$die yMax], 0)}]
  if {$shift == 0} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $shift / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
    -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] -placed_status
}

# BUFFER CHAINS
# Setup repair after the tree strings buf_1 cells one after another on side
# paths (over 30 on the sample counter's carry, 3.3 ns), so those with a single
# load are taken out and setup is repaired again without buffering.
estimate_parasitics -placement
set chain_cells {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm X] getNet] getITerms] {$iterm isInputSignal}] 0]
  if {[llength $loads] == 1} {
    lappend chain_cells [$inst getName]
  }
}
puts "buffer chains: [llength $chain_cells] single-load repair buffers removed"
# remove_buffers with no match strips every buffer, the trees too
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}
# The margin is for the wiring still to come. In run 12 this repair met setup
# on the placement estimate (-0.006 ns), extraction after detailed routing
# read -0.258 ns, and the routed ECO's sizing won back only part of it, since
# each net of a resized cell is routed again and came out longer (0.08 ns on
# the worst CIC1 add). The CIC1 adds are some 30 gates deep, so sizing here,
# before the first detailed route, is where they gain.
# Long wires get repeaters. The buffers removed above had also parted the
# last CIC1 integrators' outputs from their comb registers 1,100 um away at
# the strip's west end, and without them each such output drove 0.32 pF
# into its own add (1.03 ns from clock to output, -0.244 ns in run 13).
repair_design -slew_margin $drv_margin -cap_margin $drv_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp -skip_buffering
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement
report_stage $out_dir/5_2_place_repair_report.txt

# ANTENNA CELLS AT THE GROUPS' EDGES
# The group's abstract has no antenna values, so a net across its edge can
# break the rule in the GDS while check_antennas passes. A diode goes beside
# each of the group's inputs and beside each gate that the group drives.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_count 0
proc add_diode {net iterm} {
  set inst [odb::dbInst_create $::block $::diode_master antenna_edge$::diode_count]
  incr ::diode_count
  [$inst findITerm A] connect $net
  lassign [$iterm getAvgXY] ok x y
  $inst setLocation [expr {$x - [$::diode_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

foreach group [$block getInsts] {
  if {![[$group getMaster] isBlock]} continue
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isInputSignal]} {
      add_diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net $load
        }
      }
    }
  }
}
puts "antenna cells at the groups' edges: $diode_count"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
# Metal2 carries the cells' pins and is kept the least full.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/5_2_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage $out_dir/5_2_grt_report.txt

# No repair at global route. Setup reads about 0.6 ns worse here than on the
# extracted layout, and repair_design stopped at this point with EST-0104
# (inconsistent parasitics state), so timing is repaired on the placement
# estimate above and judged on the extracted final layout.

# ANTENNAS AT GLOBAL ROUTE
repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
global_connect
check_placement
write_db $out_dir/5_2_grt.odb

# DETAILED ROUTE AND FILL
route_and_fill $out_dir/5_2_route_drc.rpt $out_dir/5_2_antenna.rpt

# SAVE
write_db $out_dir/5_2_route.odb
