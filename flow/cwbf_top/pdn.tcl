# FLOORPLAN DATABASE
set out_dir $::env(STAGE_DIR)
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring in the die margin, Metal1 rails on the rows, TopMetal1 straps over the
# strip and the south band, TopMetal2 straps across the whole die. The top has
# no supply on Metal2 to Metal5 beyond the via stacks. Every TopMetal2 line is
# 5 um wide or less, so the kit's wide-line spacing (TM2.bR) never binds; the
# floorplan check measures it on the grid as built.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 45.36 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# GROUPS
# A group's supply pins are its TopMetal1 straps, which the top's TopMetal2
# straps cross and join.
define_pdn_grid -name groups -macro -cells cwbf_group -grid_over_boundary
add_pdn_connect -grid groups -layers {TopMetal1 TopMetal2}

pdngen

# FEED POINTS
# The chip feeds this block on its ring: four points a net on each of the north
# and south TopMetal2 sides and three on each of the west and east TopMetal1
# sides, where the TopMetal2 straps to the groups begin. They are written for
# the sign-off's IR-drop check.
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set feeds [open $out_dir/feed_points.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] != "RING"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$box getTechLayer] == $tm2 && $x1 - $x0 > $y1 - $y0} {
        foreach fraction {0.125 0.375 0.625 0.875} {
          lappend points [format {["TopMetal2", %.2f, %.2f]} \
            [expr {($x0 + ($x1 - $x0) * $fraction) / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
      } elseif {[$box getTechLayer] == $tm1 && $y1 - $y0 > $x1 - $x0} {
        foreach fraction {0.25 0.5 0.75} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} \
            [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + ($y1 - $y0) * $fraction) / double($dbu)}]]
        }
      }
    }
  }
  puts $feeds "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
close $feeds

# SAVE
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/4_pdn.odb
write_def $out_dir/4_pdn.def
