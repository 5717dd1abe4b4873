# CLOCK LATENCY
# A group's registers sit behind its clk pin by the clock tree path of its
# timing view, which spans its earliest to its latest register. The view
# gives the path as a table over the slew at the pin, and views written
# before that as a scalar. slew is the pin's slew in ns, or a pair {early
# late} for the two paths; it must be given for a table, which is read as
# OpenSTA reads one: linear between two points, and along the end segment
# outside the axis. The top's registers come from the arrival at their
# clock pins, as the port budgets do.
proc view_latency {corner pin {slew {}}} {
  set file $::env(GROUP_VIEWS)/cwbf_group_$corner.lib
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? [string length $text] : $end - 1}]]
  if {[llength $slew] > 2} {
    error "view_latency takes one slew or a pair {early late}, not {$slew}"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} point [list [lindex $slew 0] [lindex $slew end]] {
    set pattern [string map [list TYPE $type] \
      {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);}]
    if {![regexp $pattern $body -> template index row]} {
      error "$file: no $type cell_rise at pin $pin"
    }
    set row [lmap value [split $row ,] {string trim $value}]
    if {$template eq "scalar"} {
      lappend values [lindex $row 0]
      continue
    }
    set axis [lmap value [split $index ,] {string trim $value}]
    if {[llength $axis] < 2 || [llength $axis] != [llength $row]} {
      error "$file: the $type table at pin $pin has [llength $axis] slews and [llength $row] values"
    }
    if {![string is double -strict $point]} {
      error "$file: the $type at pin $pin is a table over the pin's slew, and no slew was given"
    }
    set lower 0
    while {$lower < [llength $axis] - 2 && $point >= [lindex $axis [expr {$lower + 1}]]} {
      incr lower
    }
    lassign [lrange $axis $lower [expr {$lower + 1}]] x0 x1
    lassign [lrange $row $lower [expr {$lower + 1}]] y0 y1
    lappend values [expr {$y0 + ($point - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
  }
  return $values
}

# The view's two clock tree paths at a group instance's pin, at that pin's
# early and late slew in this session's corner.
proc group_latency {corner pin_name} {
  set pin [get_pins $pin_name]
  set slews [list [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
  return [view_latency $corner [lindex [split $pin_name /] end] $slews]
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
      for {set g 0} {$g < 4} {incr g} {
        lassign [group_latency $corner u_group$g/$pin] least most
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

# {gate {mean least most}} in ns: the top's registers by the divider gate at
# the root of their tree. Delay cells put in later leave each register below
# the same gate.
set divider_cache [dict create]
proc tree_latencies {corner} {
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $::divider_cache [$inst getName]]} {
        dict set ::divider_cache [$inst getName] [divider_of $inst]
      }
      set gate [dict get $::divider_cache [$inst getName]]
      if {$gate ne ""} {
        dict lappend times $gate [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  set found [dict create]
  dict for {gate values} $times {
    dict set found $gate [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $found
}

# CLK_D2 after CLK at a group's latest registers, where the view's figures
# are nearest its registers' mean.
proc group_offset {group corner} {
  set offset 0.0
  foreach {clock pin sign} {CLK_D2 clk_d2 1 CLK clk -1} {
    set late [lindex [group_latency $corner u_group$group/$pin] 1]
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

# The last cell that a reset stage's clock shares with the divided clock of
# the registers that it resets: a group's clk_d2 pin for a group's copy, the
# top's CLK_D4 gate for the centre copies, their own tap's CLK_D4 gate for
# the others. NAME is core, stream, cic2, halfband or groupN.
proc reset_common {name register} {
  if {[string match group* $name]} {
    return [last_common $register/CLK u_$name/clk_d2]
  } elseif {$name in {core stream}} {
    return [last_common $register/CLK [get_full_name [lindex [get_cells u_clkgen.u_d4_gate.*] 0]]/CLK]
  }
  return [last_common $register/CLK [get_full_name [lindex [get_cells u_clkgen.u_${name}_d4_gate.*] 0]]/CLK]
}

# A reset stage's aim, capped so that its non-common latency stays within
# the setting at the slow corner. NAME is the full name, u_clkgen.rst_stage3_*.
proc reset_aim_cap {name aim} {
  regexp {rst_stage3_(\w+)$} $name -> short
  set register [[reset_register $name] getName]
  set common [reset_common $short $register]
  set cap [expr {[pin_arrival $common/X CLK slow] + $::reset_noncommon_most}]
  if {$aim > $cap} {
    puts [format "%s aimed at %.3f ns, %.3f ns after %s, not at the middle of its registers, %.3f ns" \
      $name $cap $::reset_noncommon_most $common $aim]
    return $cap
  }
  return $aim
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

# LAUNCH TO CAPTURE AT THE TOP'S REGISTERS
# The worst path to each endpoint between CLK and CLK_D4, timed as the item 7
# report times every register pair: uncertainty left out, and skew the launch
# latency less the capture latency less the common-path credit. The groups'
# pairs lie inside their views, so the full report needs flat timing.
proc item7_top {corner} {
  set_clock_uncertainty 0 [all_clocks]
  set rows {}
  foreach {from to} {CLK CLK_D4 CLK_D4 CLK} {
    foreach side {max min} check {setup hold} {
      # A path end lives only until the next search, so its figures are
      # copied out before any arrival is read.
      set records {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -corner $corner \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} continue
        # a path's pins run from its end back to its start, the launching clock pin last
        set path [$end path]
        set pins [$path pins]
        set start [lsearch -exact $pins [get_property $end startpoint]]
        if {$start < 0 || $start + 1 >= [llength $pins] || [sta::Pin_is_top_level_port [lindex $pins $start]]} continue
        set clock_pin [lindex $pins [expr {$start + 1}]]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path start_path] tag] -> clock mark]} {
          error "unreadable path tag at [get_full_name $clock_pin]"
        }
        set source_pin ""
        if {[[sta::find_clock $clock] is_generated]} {
          foreach pin [[sta::find_clock $clock] sources] {
            if {[lsearch -exact $pins $pin] >= 0} {
              set source_pin [get_full_name $pin]
            }
          }
        }
        lappend records [list [get_full_name $clock_pin] $clock [expr {$mark eq "^" ? "rise" : "fall"}] $source_pin \
          [get_full_name [$end pin]] [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end clk_skew]]]
      }
      set worst -1e9
      set worst_pair ""
      foreach record $records {
        lassign $record clock_pin clock edge source_pin end_pin capture clk_skew
        set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
        set launch [expr {[get_property [get_pins $clock_pin] arrival_${side}_$edge] - $edge_time}]
        set insertion 0.0
        if {$source_pin ne ""} {
          set insertion [expr {[get_property [get_pins $source_pin] arrival_${side}_$edge] - $edge_time}]
        }
        set crpr [expr {$launch - $insertion - $capture - $clk_skew}]
        set skew [expr {$check eq "setup" ? $launch - $capture - $crpr : $capture - $launch - $crpr}]
        if {$skew > $worst} {
          set worst $skew
          set worst_pair "$clock_pin -> $end_pin"
        }
      }
      lappend rows [list $from->$to $check [llength $records] $worst $worst_pair]
    }
  }
  return $rows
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

  # Non-common latency runs from the last cell that a divided clock's gate
  # shares with the CLK source at its tap: each top tree's mean and latest
  # register, each reset stage's register, and each group's registers through
  # its view.
  set corner [lindex $::corners 0]
  puts $report "\nNON-COMMON LATENCY, [string toupper $corner] (ns)"
  set trees [tree_latencies $corner]
  set core_gate [get_full_name [lindex [get_cells u_clkgen.u_core_gate.*] 0]]
  set d4_gate [get_full_name [lindex [get_cells u_clkgen.u_d4_gate.*] 0]]
  set stream_gate [get_full_name [lindex [get_cells u_clkgen.u_stream_d4_gate.*] 0]]
  set pairs [list CLK $core_gate $d4_gate CLK_D4 $d4_gate $core_gate CLK_D4 $stream_gate $core_gate]
  foreach {prefix group} $::d4_taps {
    lappend pairs CLK_D4 [get_full_name [lindex [get_cells u_clkgen.${prefix}_d4_gate.*] 0]] \
      [get_full_name [lindex [get_cells u_clkgen.${prefix}_gate.*] 0]]
  }
  foreach {clock gate partner} $pairs {
    set common [last_common $gate/CLK $partner/CLK]
    set common_arrival [pin_arrival $common/X CLK $corner]
    lassign [dict get $trees $gate] mean least most
    puts $report [format "top %-6s below %s from %s: mean %.3f, latest %.3f" $clock $gate $common \
      [expr {$mean - $common_arrival}] [expr {$most - $common_arrival}]]
  }
  foreach name {core stream cic2 halfband group0 group1 group2 group3} {
    set register ""
    foreach inst [$block getInsts] {
      if {[string match "u_clkgen.rst_stage3_$name\$*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        set register [$inst getName]
      }
    }
    if {$register eq ""} {
      error "reset stage rst_stage3_$name not found"
    }
    set common [reset_common $name $register]
    puts $report [format "reset rst_stage3_%-8s from %s: %.3f" $name $common \
      [expr {[pin_arrival $register/CLK CLK $corner] - [pin_arrival $common/X CLK $corner]}]]
  }
  for {set g 0} {$g < 4} {incr g} {
    set common [last_common u_group$g/clk u_group$g/clk_d2]
    set common_arrival [pin_arrival $common/X CLK $corner]
    foreach {clock pin} {CLK clk CLK_D2 clk_d2} {
      lassign [group_latency $corner u_group$g/$pin] least most
      set arrival [pin_arrival u_group$g/$pin $clock $corner]
      puts $report [format "u_group%d %-6s from %s: mean %.3f, latest %.3f" $g $clock $common \
        [expr {$arrival + ($least + $most) / 2 - $common_arrival}] [expr {$arrival + $most - $common_arrival}]]
    }
  }

  puts $report "\nLAUNCH TO CAPTURE AT THE TOP'S REGISTERS, [string toupper $corner] (ns, worst path per endpoint)"
  foreach row [item7_top $corner] {
    lassign $row direction check count worst pair
    puts $report [format "%-12s %-5s %5d endpoints, skew %.3f: %s" $direction $check $count $worst $pair]
  }
  read_constraints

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
