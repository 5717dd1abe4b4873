set failures 0
proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

# TARGETS
set target_core {672.96 876.96}
set target_utilization 56.0
set target_orientation {0 MX 1 R0}
set target_chains {0 clk 1 clk 2 clk 3 clk_d2}
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set signal_top Metal5
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

source $::env(CHECK_SETTINGS)

# SETTINGS
verdict settings/outline [expr {$core_size eq $target_core}] "core_size $core_size, target $target_core"
verdict settings/utilization [expr {$core_utilization_limit <= $target_utilization + 6.0}] \
  "core_utilization_limit $core_utilization_limit, at most [expr {$target_utilization + 6.0}]"
verdict settings/orientation [expr {$bank_orientation eq $target_orientation}] \
  "bank_orientation $bank_orientation, target $target_orientation"
lassign $bank_halo halo_x halo_y
verdict settings/halo [expr {$halo_x >= 10.0 && $halo_y >= 10.0}] "bank_halo $bank_halo, at least 10 um each way"
verdict settings/chains [expr {$scan_chains eq $target_chains}] "scan_chains $scan_chains, target $target_chains"
set layer_ok 1
foreach layer [concat $pin_layers $signal_layers] {
  set index [lsearch -exact $metals $layer]
  if {$index < 0 || $index > [lsearch -exact $metals $signal_top]} {
    set layer_ok 0
  }
}
verdict settings/layers $layer_ok "pins on $pin_layers, signals on [join $signal_layers ..], within Metal1..$signal_top"
verdict settings/supply [expr {[lindex $top_strap 0] eq "TopMetal1" && [lindex $bank_strap 0] eq "Metal5"}] \
  "straps on [lindex $top_strap 0] and, over the banks, [lindex $bank_strap 0]"

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::dbu}]
}

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict layout/utilization [expr {$utilization >= $target_utilization - 2.0 && $utilization <= $target_utilization + 6.0}] \
  [format "%.1f%% placed, the plan's %.0f%% with up to 6 points of growth and repair" $utilization $target_utilization]
lassign $target_core target_width target_height
verdict layout/outline [expr {abs([um [$core dx]] - $target_width) < 0.001 && abs([um [$core dy]] - $target_height) < 0.001}] \
  [format "core %.2f x %.2f um, target %.2f x %.2f um" [um [$core dx]] [um [$core dy]] $target_width $target_height]

# BANKS
verdict layout/banks [expr {[lsort [dict keys $banks]] eq {0 1}}] "SRAMs found for banks [lsort [dict keys $banks]]"
set keepouts {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set expected [dict get $target_orientation $index]
  if {$index == 0} {
    set corner [expr {abs([$box xMin] - [$core xMin]) < $dbu && abs([$box yMin] - [$core yMin]) < $dbu}]
    set where "south-west"
  } else {
    set corner [expr {abs([$box xMin] - [$core xMin]) < $dbu && abs([$box yMax] - [$core yMax]) < $dbu}]
    set where "north-west"
  }
  verdict layout/bank$index [expr {$orientation eq $expected && $corner}] \
    "$orientation at ([um [$box xMin]], [um [$box yMin]]), target $expected at the core's $where corner"
  lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
verdict layout/keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a bank's halo of $halo_x x $halo_y um [lrange $intruders 0 4]"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict layout/placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# PINS
set east_column [expr {[[[dict get $banks 0] getBBox] xMax] + $halo_x * $dbu}]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr count
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set south [string match $south_pins $name]
  if {$south} {
    set edge [expr {[$box yMin] == [$die yMin]}]
  } else {
    set edge [expr {[$box yMax] == [$die yMax]}]
  }
  set layer_ok [expr {[llength $layers] > 0}]
  foreach layer $layers {
    if {[lsearch -exact {Metal2 Metal3 Metal4 Metal5} $layer] < 0} {
      set layer_ok 0
    }
  }
  if {!$edge || [$box xMin] < $east_column || !$layer_ok} {
    lappend misplaced "$name ([expr {$south ? "south" : "north"}], $layers)"
  }
}
verdict layout/pins [expr {$count > 0 && [llength $misplaced] == 0}] \
  "[llength $misplaced] of $count signal pins off their edge, off the east column or off Metal2..Metal5 [lrange $misplaced 0 4]"

# SUPPLY AND ROUTING LAYERS
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "TopMetal2" || ([$net getSigType] ni {POWER GROUND} && \
          [lsearch -exact $metals $layer] > [lsearch -exact $metals $signal_top])} {
        lappend high "[$net getName] $layer"
      }
    }
  }
}
verdict layout/layers [expr {[llength [lsort -unique $high]] == 0}] \
  "[llength [lsort -unique $high]] shapes on TopMetal2 or signals above $signal_top [lrange [lsort -unique $high] 0 3]"

# SCAN CHAINS
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The leaf pins and ports a net reaches, through buffers.
proc reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [reach [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# The port that drives a net, through buffers, inverters and clock gates.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set on_chain {}
dict for {chain clock} $target_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problems {}
  set last ""
  while {1} {
    set leaves [reach $net]
    set next {}
    set out 0
    foreach leaf $leaves {
      if {[string match *dbBTerm* $leaf]} {
        if {[$leaf getName] eq "scan_out\[$chain\]"} {
          set out 1
        }
      } elseif {[[$leaf getMTerm] getName] eq "SCD"} {
        lappend next [$leaf getInst]
      }
    }
    if {$length > 0 && $out} {
      break
    }
    if {[llength $next] != 1} {
      lappend problems "[llength $next] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      lappend problems "$name twice"
      break
    }
    dict set on_chain $name $chain
    incr length
    set last $inst
    if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
      lappend problems "$name not on $clock"
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend problems "$name not enabled by scan_en"
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
    lappend problems "ends on the synchronizer stage [$last getName]"
  }
  verdict scan/chain$chain [expr {$length > 0 && [llength $problems] == 0}] \
    "$length flops on $clock from scan_in\[$chain\] to scan_out\[$chain\] [lrange $problems 0 3]"
}
set missing {}
dict for {name inst} $flops {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
verdict scan/coverage [expr {[dict size $flops] > 0 && [llength $missing] == 0}] \
  "[llength $missing] of [dict size $flops] flops on no chain [lrange $missing 0 4]"

if {$failures} {
  puts "CHECK FAIL: $failures targets missed"
  exit 1
}
puts "CHECK PASS"
