source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ROUTED DATABASE, FAST CORNER, EXTRACTED
# Hold was last repaired at the tree stage, on the placement estimate. The
# setup rounds' sizing and clock pin moves, rerouting and extraction change
# it: in run 16 a shift path (u_halfband1.out_q[8] to the scan input of
# u_halfband1.out_valid) ended 5 ps short at the fast corner. This round
# repairs hold on the last setup round's layout, extracted with the fast
# corner's capacitance as the sign-off command takes it, in a session with
# that corner alone, and with scan_en free, so that shift paths count.
set before [eco_open fast 5_5_hold_routed_report.txt]

# HOLD
# New buffers have no extracted wiring; a hold buffer's own delay is most of
# what it adds, and the final extraction measures the rest.
# The margin is raised here by 0.02 ns: in run 45 this round left CLK_D4 at
# +0.055 ns on its estimate, and the final extraction read +0.036 ns. With
# it, run 46 read +0.070 ns here and +0.036 ns again at the end, so the path
# that binds after extraction is not the one repaired here.
repair_hold [expr {$hold_margin + 0.02}]
report_stage $out_dir/5_5_hold_report.txt

eco_route_changes $before 5_5_hold

# ANTENNAS AGAIN
# The router's pass repairs once and checks; in run 45 a hold buffer at the
# end of scan_in[14] was left over the Metal4 ratio (220.55 against 200)
# after it, which the sign-off found. Up to two more repairs, with the
# fill taken out for the diodes and put back before the touched nets are
# routed again.
for {set round 1} {$round <= 2} {incr round} {
  lower_antenna_limits $antenna_margin
  set violations [check_antennas -report_file $out_dir/5_5_hold_antenna_again_$round.rpt]
  puts "antenna check after the hold round, pass $round: $violations nets"
  if {$violations == 0} {
    restore_antenna_limits
    break
  }
  remove_fillers
  repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
  restore_antenna_limits
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out_dir/5_5_hold_drc.rpt -verbose 1
  check_placement
}
if {$violations > 0} {
  lower_antenna_limits $antenna_margin
  set violations [check_antennas -report_file $out_dir/5_5_hold_antenna_again.rpt]
  restore_antenna_limits
  puts "antenna check after the hold round, last: $violations nets"
}

# SAVE
write_db $out_dir/5_5_hold.odb
