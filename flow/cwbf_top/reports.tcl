# CLOCK LATENCY
# A group's registers sit behind its clk pin by the clock tree path of its
# timing view, which spans its earliest to its latest register. The top's
# registers come from the arrival at their clock pins, as the port budgets do.
proc view_latency {corner pin} {
  set source [open $::env(GROUP_VIEWS)/cwbf_group_$corner.lib]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return $values
}

proc pin_arrival {name clock corner} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival $clock $corner]]
}

# {clock {corner {mean least most}}} in ns; GROUP_CLK and GROUP_CLK_D2 are the groups' registers.
proc clock_latencies {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times [list $clock $corner] [sta::time_sta_ui $time]
      }
    }
  }
  foreach corner $::corners {
    foreach {clock pin} {CLK clk CLK_D2 clk_d2} {
      lassign [view_latency $corner $pin] least most
      for {set g 0} {$g < 4} {incr g} {
        set arrival [pin_arrival u_group$g/$pin $clock $corner]
        dict lappend times [list GROUP_$clock $corner] [expr {$arrival + $least}] [expr {$arrival + $most}]
      }
    }
  }
  set found {}
  dict for {key values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set found {*}$key [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $found
}

proc mean_latency {clock corner} {
  return [lindex [dict get [clock_latencies] $clock $corner] 0]
}

# CLK_D2 after CLK at a group's latest registers, where the view's figures
# are nearest its registers' mean.
proc group_offset {group corner} {
  set offset 0.0
  foreach {clock pin sign} {CLK_D2 clk_d2 1 CLK clk -1} {
    set late [lindex [view_latency $corner $pin] 1]
    set offset [expr {$offset + $sign * ([pin_arrival u_group$group/$pin $clock $corner] + $late)}]
  }
  return $offset
}

# Cells on a clock pin's path back to its port, nearest first.
proc clock_path {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set cells {}
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
  }
  return $cells
}

proc last_common {a b} {
  foreach cell [clock_path $a] {
    if {$cell in [clock_path $b]} {
      return $cell
    }
  }
  error "$a and $b share no clock cell"
}

# SLACK
proc clock_slack {clock corner side} {
  set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list "" 0.0 0]
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -corner $corner -path_delay $side -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  return [list $wns $tns $failing]
}

proc report_stage {file} {
  set report [open $file w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  puts $report "SLACK PER CLOCK (ns)"
  puts $report [format "%-8s %-5s %9s %10s %6s %9s %10s %6s" clock corner "setup" TNS fail "hold" TNS fail]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $::corners {
      lassign [clock_slack $clock $corner max] setup setup_tns setup_fail
      lassign [clock_slack $clock $corner min] hold hold_tns hold_fail
      puts $report [format "%-8s %-5s %9s %10.3f %6d %9s %10.3f %6d" $clock $corner \
        [expr {$setup eq "" ? "-" : [format %.3f $setup]}] $setup_tns $setup_fail \
        [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $hold_tns $hold_fail]
    }
  }

  set latencies [clock_latencies]
  puts $report "\nCLOCK LATENCY AT THE REGISTERS (ns)"
  puts $report [format "%-12s %-5s %7s %7s %7s %7s" clock corner mean least most spread]
  dict for {clock corners} $latencies {
    dict for {corner figures} $corners {
      lassign $figures mean least most
      puts $report [format "%-12s %-5s %7.3f %7.3f %7.3f %7.3f" $clock $corner $mean $least $most [expr {$most - $least}]]
    }
  }
  foreach corner $::corners {
    set least 1e9
    set most -1e9
    foreach clock {CLK GROUP_CLK} {
      lassign [dict get $latencies $clock $corner] mean low high
      set least [expr {min($least, $low)}]
      set most [expr {max($most, $high)}]
    }
    puts $report [format "CLK flat %s: %.3f to %.3f ns, skew %.3f ns" $corner $least $most [expr {$most - $least}]]
    puts $report [format "CLK_D4 after CLK at the top %s: %.3f ns" $corner \
      [expr {[lindex [dict get $latencies CLK_D4 $corner] 0] - [lindex [dict get $latencies CLK $corner] 0]}]]
    for {set g 0} {$g < 4} {incr g} {
      puts $report [format "CLK_D2 after CLK at u_group%d's latest registers %s: %.3f ns" $g $corner [group_offset $g $corner]]
    }
  }

  # Non-common latency runs from the last cell that both clocks of a pair share.
  set corner [lindex $::corners 0]
  puts $report "\nNON-COMMON LATENCY, [string toupper $corner] (ns)"
  set core_gate [lindex [get_cells -hierarchical *u_core_gate*] 0]
  set d4_gate [lindex [get_cells -hierarchical *u_d4_gate*] 0]
  set common [last_common [get_full_name $core_gate]/CLK [get_full_name $d4_gate]/CLK]
  set common_arrival [pin_arrival $common/X CLK $corner]
  foreach clock {CLK CLK_D4} {
    puts $report [format "top %-6s from %s: %.3f" $clock $common \
      [expr {[lindex [dict get $latencies $clock $corner] 0] - $common_arrival}]]
  }
  for {set g 0} {$g < 4} {incr g} {
    set common [last_common u_group$g/clk u_group$g/clk_d2]
    set common_arrival [pin_arrival $common/X CLK $corner]
    foreach {clock pin} {CLK clk CLK_D2 clk_d2} {
      lassign [view_latency $corner $pin] least most
      puts $report [format "u_group%d %-6s from %s: %.3f" $g $clock $common \
        [expr {[pin_arrival u_group$g/$pin $clock $corner] + ($least + $most) / 2 - $common_arrival}]]
    }
  }

  set out_driver [[lindex [[[$block findBTerm out_clk] getNet] getITerms] 0] getInst]
  foreach corner $::corners {
    puts $report [format "out_clk %s: %.3f ns at its port buffer, CLK_D4 registers %.3f ns" $corner \
      [pin_arrival [$out_driver getName]/X CLK_D4 $corner] [lindex [dict get $latencies CLK_D4 $corner] 0]]
  }

  # Cells and hold buffers; repair_timing names the cells that it adds for hold hold<N>.
  set counts [dict create cells 0 flops 0 buffers 0 hold 0 clock 0 antenna 0]
  set area [dict create cells 0.0 hold 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[$master isSequential]} {
      dict incr counts flops
    }
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      dict incr counts buffers
    }
    if {[string match sg13g2_antenna* [$master getName]]} {
      dict incr counts antenna
    }
    if {[regexp {^(clk_|clkbuf|clkload)} [$inst getName]]} {
      dict incr counts clock
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr counts hold
      dict set area hold [expr {[dict get $area hold] + $cell_area}]
    }
  }
  set core [$block getCoreArea]
  puts $report "\nCELLS"
  puts $report [format "%d cells, %.0f um2 (%d flops, %d buffers and delay cells, %d clock tree cells, %d antenna cells)" \
    [dict get $counts cells] [dict get $area cells] [dict get $counts flops] [dict get $counts buffers] \
    [dict get $counts clock] [dict get $counts antenna]]
  puts $report [format "hold buffers: %d cells, %.0f um2, %.2f%% of standard-cell area" [dict get $counts hold] \
    [dict get $area hold] [expr {100.0 * [dict get $area hold] / [dict get $area cells]}]]
  close $report

  set source [open $file]
  puts [read $source]
  close $source
}
