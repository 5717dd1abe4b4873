source [file join [file dirname [info script]] common.tcl]

read_stage 6_1_cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
routing_layers

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_slack $corner
  report_clock_slack $corner min
}

# REPAIR AT GLOBAL ROUTE
# Wire estimates from the routes replace those from placement. The cells that
# repair adds or moves are legalized and their nets routed again.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold_margins
global_route -start_incremental
# The SRAM clock pins' diodes join here. Hold buffers and the clock tree
# leave some SRAM pin diodes on the nets ahead of the pins; they go back on
# the pins' nets.
keep_sram_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_2_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_slack $corner
  report_clock_slack $corner min
}
write_db $build/objects/6_2_grt.odb

# FILL
# Plain fill only: the kit's decap cells break M1.b. Fill goes in before
# detailed routing, so the router sees every cell's final place.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
set route_args [list -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args -output_drc $build/reports/6_2_route_drc.rpt

# ANTENNAS
# Diodes need free sites beside the gates, so the fill is taken out for the
# repair and put back before the touched nets are routed again.
lower_antenna_limits $antenna_margin
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build/reports/6_2_antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas $antenna_diode -iterations 5
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args -output_drc $build/reports/6_2_route_drc.rpt
}
check_antennas -report_file $build/reports/6_2_antenna.rpt
restore_antenna_limits
check_sram_diodes
global_connect

# REPORTS
report_cells
report_hold_buffers
write_stage 6_2_route
