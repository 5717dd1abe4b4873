set out_dir $::env(ECO_DIR)
set margin $::env(ANTENNA_MARGIN)

# FINAL TOP DATABASE
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GATES NEAR THE CUMULATIVE LIMIT
# check_antennas reads a net's cumulative ratio slightly lower than the kit's
# deck does (199.71 against 200.39 on release 1.1's one net), and its
# -ratio_margin does not act on routed wires. The cumulative limits are
# therefore lowered by the margin for the check and restored after it.
proc lower_limits {factor} {
  set ::limits [dict create]
  foreach layer [$::tech getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] > 0} {
      dict set ::limits [$layer getName] [$rule getCAR]
      $rule setCAR [expr {[$rule getCAR] * $factor}]
    }
  }
}

proc restore_limits {} {
  dict for {name limit} $::limits {
    [[$::tech findLayer $name] getDefaultAntennaRule] setCAR $limit
  }
}

# Each gate over a lowered limit, as {net pin layer ratio}
proc near_limit {report} {
  lower_limits [expr {1.0 - $::margin / 100.0}]
  check_antennas -report_file $report
  restore_limits
  set found {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {\(Cumulative area\) \(VIOLATED\)} $line]} {
      lappend found [list $net $pin $layer $ratio]
    }
  }
  close $file
  return $found
}

# Cumulative ratio of one gate at one layer
proc gate_ratio {net pin layer} {
  set report $::out_dir/antenna_net.rpt
  check_antennas -net $net -verbose -report_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set pin_at [string first "Pin:   $pin " $text]
  set layer_at [string first "Layer: $layer\n" $text $pin_at]
  if {$pin_at < 0 || $layer_at < 0 || ![regexp -start $layer_at {Cumulative area ratio:\s+([0-9.]+)} $text -> ratio]} {
    error "antenna: no ratio for $pin on $layer in $report"
  }
  return $ratio
}

proc box_of {guide} {
  set box [$guide getBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc new_guide {net layer via_layer box} {
  set rect [odb::Rect]
  $rect init {*}$box
  odb::dbGuide_create $net $layer $via_layer $rect 0
}

# JUMPER AT THE GATE
# The gate's riser to the violating layer moves from the layer below it to the
# layer above, which runs the same way. The wire on the violating layer then
# reaches the gate only once the layer above is etched, and by then the driver
# is joined too. The net loses its wires and is routed again on these guides.
proc jumper {net_name pin layer_name} {
  set net [$::block findNet $net_name]
  set layer [$::tech findLayer $layer_name]
  set level [$layer getRoutingLevel]
  set lower [$::tech findRoutingLayer [expr {$level - 1}]]
  set upper [$::tech findRoutingLayer [expr {$level + 1}]]
  if {$lower eq "NULL" || $upper eq "NULL" || [$lower getDirection] ne [$upper getDirection]} {
    error "jumper $net_name: no layer pair around $layer_name that runs one way"
  }
  set vertical [expr {[$lower getDirection] eq "VERTICAL"}]

  # the gate's own cell of the routing grid
  lassign [split $pin /] inst_name term_name
  set iterm [[$::block findInst $inst_name] findITerm $term_name]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set gate ""
  foreach guide [$net getGuides] {
    lassign [box_of $guide] x0 y0 x1 y1
    if {[[$guide getLayer] getRoutingLevel] == 1 && $x0 <= $pin_x && $pin_x <= $x1 && $y0 <= $pin_y && $pin_y <= $y1} {
      set gate [box_of $guide]
    }
  }
  if {$gate eq ""} {
    error "jumper $net_name: no guide on the pin layer at $pin"
  }
  lassign $gate gate_x0 gate_y0 gate_x1 gate_y1

  # the riser, grown from the gate's cell along its column or row
  set riser {}
  set span $gate
  set grown 1
  while {$grown} {
    set grown 0
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $lower || $guide in $riser} continue
      lassign [box_of $guide] x0 y0 x1 y1
      lassign $span span_x0 span_y0 span_x1 span_y1
      if {$vertical} {
        set joins [expr {$x0 == $gate_x0 && $x1 == $gate_x1 && $y0 <= $span_y1 && $y1 >= $span_y0}]
      } else {
        set joins [expr {$y0 == $gate_y0 && $y1 == $gate_y1 && $x0 <= $span_x1 && $x1 >= $span_x0}]
      }
      if {$joins} {
        lappend riser $guide
        set span [list [expr {min($span_x0, $x0)}] [expr {min($span_y0, $y0)}] \
          [expr {max($span_x1, $x1)}] [expr {max($span_y1, $y1)}]]
        set grown 1
      }
    }
  }
  if {[llength $riser] == 0 || $span eq $gate} {
    error "jumper $net_name: no riser on [$lower getName] from the gate at $pin"
  }

  # the riser's far cell, where the violating layer's wire begins
  lassign $span span_x0 span_y0 span_x1 span_y1
  if {$vertical} {
    set size [expr {$gate_y1 - $gate_y0}]
    if {$span_y1 > $gate_y1} {
      set far [list $gate_x0 [expr {$span_y1 - $size}] $gate_x1 $span_y1]
    } else {
      set far [list $gate_x0 $span_y0 $gate_x1 [expr {$span_y0 + $size}]]
    }
  } else {
    set size [expr {$gate_x1 - $gate_x0}]
    if {$span_x1 > $gate_x1} {
      set far [list [expr {$span_x1 - $size}] $gate_y0 $span_x1 $gate_y1]
    } else {
      set far [list $span_x0 $gate_y0 [expr {$span_x0 + $size}] $gate_y1]
    }
  }
  puts "jumper $net_name: riser of $pin on [$lower getName] moves to [$upper getName] over $span"

  foreach guide $riser {
    odb::dbGuide_destroy $guide
  }
  new_guide $net $lower $layer $gate
  new_guide $net $layer $upper $gate
  new_guide $net $upper $upper $span
  new_guide $net $layer $upper $far
  odb::dbWire_destroy [$net getWire]
}

# SELECT AND FIX
set near [near_limit $out_dir/antenna_before.rpt]
puts "antenna: [llength $near] gates within $margin% of a cumulative limit"
set fixed {}
foreach item $near {
  lassign $item net pin layer ratio
  puts "  $net $pin $layer $ratio"
  if {$net in $fixed} {
    error "antenna: $net has more than one gate near the limit, which the jumper does not handle"
  }
  jumper $net $pin $layer
  lappend fixed $net
}

# ROUTE
# The router also reworks the pin access of a few other nets, which
# eco/rerouted_nets.py lists.
detailed_route -output_drc $out_dir/eco_antenna_drc.rpt -verbose 1
set file [open $out_dir/eco_antenna_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
if {$drc_count > 0} {
  error "antenna: $drc_count routing violations after the ECO ($out_dir/eco_antenna_drc.rpt)"
}

# CHECK
set summary [open $out_dir/eco_antenna.txt w]
puts $summary "gate\tnet\tlayer\tratio_before\tratio_after"
foreach item $near {
  lassign $item net pin layer ratio
  puts $summary "$pin\t$net\t$layer\t$ratio\t[gate_ratio $net $pin $layer]"
}
set left [near_limit $out_dir/antenna_after.rpt]
if {[llength $left] > 0} {
  error "antenna: [llength $left] gates still within $margin% of a cumulative limit: $left"
}
set violations [check_antennas -report_file $out_dir/antenna_final.rpt]
if {$violations > 0} {
  error "antenna: $violations nets over the limits after the ECO"
}

close $summary
puts "antenna: [llength $near] gates fixed"

# SAVE
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
