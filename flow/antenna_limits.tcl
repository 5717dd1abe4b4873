# LOWERED ANTENNA LIMITS
# check_antennas reads a net's cumulative ratio slightly lower than the kit's
# deck does (199.71 against 200.39 on one net of release 1.1), and
# -ratio_margin does not act on routed wires. The cumulative limits are
# lowered by the margin for the check and repair, and restored after them.
proc lower_antenna_limits {margin} {
  set ::antenna_limits [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] > 0} {
      dict set ::antenna_limits [$layer getName] [$rule getCAR]
      $rule setCAR [expr {[$rule getCAR] * (1.0 - $margin / 100.0)}]
    }
  }
  if {[dict size $::antenna_limits] == 0} {
    error "no cumulative antenna limit found in the technology"
  }
}

proc restore_antenna_limits {} {
  set tech [[ord::get_db] getTech]
  dict for {name limit} $::antenna_limits {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $limit
  }
}
