# DATABASE AND CONSTRAINTS
# Repair is at the slow corner only. Clocks are still ideal, and the gates at
# the taps stay where the floorplan fixed them.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(STAGE_DIR)

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(GROUP_VIEWS)/cwbf_group_slow.lib
read_db $::env(PDN_ODB)
read_sdc $::env(TOP_SDC)
source $kit/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so those get their buffer here.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {test_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 ||
      ![string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name input_$name
  }
}

# SOUTH BAND
# The rows under the groups hold only the modulator bits' input buffers. Each is
# fixed on the band's row where it lands nearest to the pin it serves, two
# sites clear of its neighbours. The band then gets a soft blockage, which keeps
# global placement out but lets the fixed buffers stand: other logic there
# would reach the strip only through the channels, since the groups are
# obstructions on every layer the top routes.
set group_y 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set group_y [expr {min($group_y, [lindex [$inst getLocation] 1])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $group_y} {
    lappend band_rows $row
  }
}
set core [$block getCoreArea]
set site_w [[[lindex $band_rows 0] getSite] getWidth]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match mod_bit* [$bterm getName]]} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend inputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [[lindex [[$bterm getNet] getITerms] 0] getInst]]
  }
}
set row_end [lrepeat [llength $band_rows] [$core xMin]]
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry pin_x buffer
  set width [[$buffer getMaster] getWidth]
  set target [expr {$pin_x - $width / 2}]
  set best ""
  for {set index 0} {$index < [llength $band_rows]} {incr index} {
    set x [expr {max($target, [lindex $row_end $index] + 2 * $site_w)}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_w - 1) / $site_w) * $site_w}]
    if {$best == "" || abs($x - $target) < abs([lindex $best 1] - $target)} {
      set best [list $index $x]
    }
  }
  lassign $best index x
  set row [lindex $band_rows $index]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [lindex [$row getOrigin] 1]
  $buffer setPlacementStatus FIRM
  lset row_end $index [expr {$x + $width}]
}
set band_top [expr {[lindex [[lindex $band_rows end] getOrigin] 1] + [[[lindex $band_rows end] getSite] getHeight]}]
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_top / double($dbu)}]] -soft

# DOMAIN FENCES
# The CLK datapath is fenced around the sum register at the centre. The
# second CIC and the two half-bands, each on the CLK_D4 gate of its own trunk
# tap, are fenced at the two ends of the strip around those taps, and the
# HCLK logic next to the CIC, toward the AHB-Lite pins. The rest of the CLK_D4
# chain, on the centre tap's gate, takes the strip between the fences. The
# fences hold for global placement only.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
set sources [dict create hclk HCLK]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  set group_sink 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    set group_sink [expr {$group_sink || [[[$sink getInst] getMaster] isBlock]}]
  }
  # a group's gates clock only that group's reset stage in the top, which
  # joins no fence
  if {$group_sink} {
    dict set sources [$inst getName] GROUP
    continue
  }
  set domain [expr {[string match *d4_gate* [$inst getName]] ? "CLK_D4" : "CLK"}]
  foreach {tap group} $d4_taps {
    if {[string match "*.${tap}_*gate.*" [$inst getName]]} {
      set domain [string toupper [string range $tap 2 end]]
    }
  }
  dict set sources [$inst getName] $domain
}
if {[lsort [dict values $sources]] ne [lsort [list HCLK CLK CLK_D4 CLK_D4 {*}[lrepeat 2 CIC2] {*}[lrepeat 2 HALFBAND] {*}[lrepeat 8 GROUP]]]} {
  error "clock sources [dict values $sources], expected the centre gates and a pair at each CLK_D4 tap"
}
set domains [register_domains $block $sources]
set labels [label_logic $block $domains $domain_fanout_limit]
set areas [domain_areas $block $labels]

set strip_y0 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_y0 [expr {min($strip_y0, [[$inst getBBox] yMax])}]
  }
}
set strip_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] > $strip_y0} {
    lappend strip_rows [lindex [$row getOrigin] 1]
  }
}
set strip_y0 [tcl::mathfunc::min {*}$strip_rows]
set strip_y1 [$core yMax]
set strip_h [expr {($strip_y1 - $strip_y0) / double($dbu)}]

proc fence_width {area utilization} {
  return [expr {round($area / double($::dbu) * $::domain_growth / ($utilization * $::strip_h))}]
}

proc on_site {x} {
  return [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_w) * $::site_w}]
}

proc fence_box {centre_x area} {
  set half [expr {[fence_width $area $::fence_utilization] / 2}]
  set x0 [on_site [expr {max([$::core xMin], round($centre_x) - $half)}]]
  set x1 [expr {min([$::core xMax], $x0 + 2 * $half)}]
  return [list $x0 $::strip_y0 $x1 $::strip_y1]
}

set sum_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst getPlacementStatus] == "FIRM"} {
    lappend sum_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  }
}
set clk_box [fence_box [expr {[tcl::mathop::+ {*}$sum_x] / double([llength $sum_x])}] [dict get $areas CLK]]
# The CIC's fence starts at the strip's west end and the half-bands' ends at
# the east end. The HCLK fence follows the CIC's, some 200 um east of the
# AHB-Lite pins, since the placer takes a fence as its bounding box only.
set cic2_x1 [on_site [expr {[$core xMin] + [fence_width [dict get $areas CIC2] $d4_fence_utilization]}]]
set cic2_box [list [$core xMin] $strip_y0 $cic2_x1 $strip_y1]
set hclk_area [expr {max([dict get $areas HCLK], $hclk_fence_least * $dbu * $dbu)}]
set hclk_box [list $cic2_x1 $strip_y0 [on_site [expr {$cic2_x1 + [fence_width $hclk_area $fence_utilization]}]] $strip_y1]
set halfband_x0 [on_site [expr {[$core xMax] - [fence_width [dict get $areas HALFBAND] $d4_fence_utilization]}]]
set halfband_box [list $halfband_x0 $strip_y0 [$core xMax] $strip_y1]
if {[lindex $hclk_box 2] >= [lindex $clk_box 0] || $halfband_x0 <= [lindex $clk_box 2]} {
  error "the CLK_D4 tap fences reach the CLK fence"
}

foreach {domain box} [list CLK $clk_box HCLK $hclk_box CIC2 $cic2_box HALFBAND $halfband_box] {
  set members {}
  dict for {name label} $labels {
    if {$label eq $domain} {
      lappend members $name
    }
  }
  # Fixed cells inside a fence (the sum register, the centre gates, taps) join it
  lassign $box x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] &&
        [$inst_box xMin] < $x1 && [$inst_box xMax] > $x0 && [$inst_box yMax] > $y0 &&
        [lsearch -exact $members [$inst getName]] < 0} {
      lappend members [$inst getName]
    }
  }
  fence_domain $block FENCE_$domain $box $members
  puts [format "fence %s: x %.1f to %.1f um, y %.1f to %.1f um, %d cells, %.0f um2 of logic" $domain \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [llength $members] [expr {[dict get $areas $domain] / double($dbu) / $dbu}]]
}
dict for {domain area} $areas {
  puts [format "domain %s: %.0f um2 of cells" $domain [expr {$area / double($dbu) / $dbu}]]
}

# GLOBAL PLACEMENT
# The timing-driven iterations buffer long nets, and by default the placer
# keeps those buffers. They join no fence, so the placer pushed each one out of
# the fence its net lies in: in run 8 the CIC1 adds' buffers stood on the CLK
# fence's edges (x 1153.9, 1714.1 and 1715.0 um, around logic at 1,180 to
# 1,650 um), and their detours cost most of the 0.59 ns setup miss. They are
# dropped here, and the repair below, with the fences gone, buffers the nets
# where they run.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
remove_fences $block
estimate_parasitics -placement

# REPAIR
# The functional constraints hold test_mode and scan_en at 0, and repair
# leaves a constant net on one driver (the test-mode reset's 40 reset pins
# were so left). Nets are repaired with both free.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
# Buffering moves are left out: they strung dozens of buffers on side paths
# of the accumulators and left those paths worse after legalization.
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
detailed_placement
check_placement
estimate_parasitics -placement

# SAVE
write_db $out_dir/5_place.odb
write_def $out_dir/5_place.def
write_verilog $out_dir/5_place.v
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/5_place.png

# REPORTS
set report [open $out_dir/5_place_timing.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "SLACK PER CLOCK (setup, slow corner, ideal clocks)"
say [format "%-8s %10s %10s %10s" clock WNS TNS failing]
foreach clock {CLK CLK_D2 CLK_D4 OUT_CLK HCLK} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    say [format "%-8s %10s" $clock "no clock"]
    continue
  }
  # A path object lives only until the next search, so its slack is read at once.
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    say [format "%-8s %10s" $clock "no paths"]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  say [format "%-8s %10.3f %10.3f %10d" $clock $wns $tns $failing]
}

# Each group's beam_sum wires run from its north pins to the sum register. The
# distance is Manhattan, from the group pin to the register at the end of the
# worst path through it, buffers or not; the net's own extent is given too.
say "\nBEAM_SUM, GROUP OUTPUT TO SUM REGISTER"
say [format "%-9s %10s %16s %16s" group slack "pin to register" "first net hpwl"]
set longest 0.0
set longest_pin ""
for {set g 0} {$g < 4} {incr g} {
  set group_slack 1e9
  set group_reach 0.0
  set group_hpwl 0.0
  foreach pin [get_pins u_group$g/beam_sum*] {
    set name [get_full_name $pin]
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
    set group_slack [expr {min($group_slack, [get_property $path slack])}]
    set register [sta::sta_to_db_pin [get_property $path endpoint]]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x0 y0
    lassign [$register getAvgXY] ok x1 y1
    set reach [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set xs {}
    set ys {}
    foreach sink [[$iterm getNet] getITerms] {
      lassign [$sink getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set group_reach [expr {max($group_reach, $reach)}]
    set group_hpwl [expr {max($group_hpwl, $hpwl)}]
    if {$reach > $longest} {
      set longest $reach
      set longest_pin "$name to [[$register getInst] getName]"
    }
  }
  say [format "u_group%d %10.3f %13.1f um %13.1f um" $g $group_slack $group_reach $group_hpwl]
}
say [format "longest beam_sum wire: %s, %.1f um" $longest_pin $longest]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out_dir/5_place_paths.rpt
foreach g {0 1 2 3} {
  report_checks -through [get_pins u_group$g/beam_sum*] -path_delay max \
    -format full_clock_expanded -fields {capacitance fanout} >> $out_dir/5_place_paths.rpt
}
report_design_area

