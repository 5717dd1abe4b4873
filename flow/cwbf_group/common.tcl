set flow_dir [file dirname [file normalize [info script]]]
set root [file normalize $flow_dir/../..]
source $flow_dir/settings.tcl
source $flow_dir/../antenna_limits.tcl

if {[info exists ::env(GROUP_BUILD)]} {
  set build $::env(GROUP_BUILD)
} else {
  set build $root/build/cwbf_group
}
file mkdir $build/reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set func_sdc $root/constraints/cwbf_group/func.sdc

# The platform keeps the kit's clock gates out of synthesis and repair. The
# RTL's own sg13g2_slgcp_1 instances have no other size, so repair leaves them.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_views {} {
  global platform sram sram_views
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
}

proc read_stage {name} {
  global build
  read_views
  read_db $build/$name.odb
}

proc read_timing {} {
  global func_sdc platform dont_use
  read_checked_sdc $func_sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
  check_constraints
}

# CONSTRAINT HEALTH
# A stage stops on a constraint that matches nothing, an unconstrained
# endpoint, a port without a delay, an unclocked register or a loop, so that
# CI catches them at the first stage that reads the constraints.
proc read_checked_sdc {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-[0-9]+\][^\n]*not found} $messages]} {
    error "$sdc names an object that does not exist"
  }
}

proc check_constraints {} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts "ERROR: [lindex $problem 0] [lrange $problem 1 5]"
  }
  if {[llength $problems] > 0} {
    error "constraint check failed"
  }
}

proc routing_layers {} {
  global signal_layers layer_adjustment
  set_routing_layers -signal [join $signal_layers -]
  dict for {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc bank_macros {} {
  global sram
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "SRAM [$inst getName] belongs to no bank"
    }
    dict set banks $index $inst
  }
  return $banks
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# REPORTS
proc report_clock_slack {corner {delay max}} {
  set check [dict get {max "" min " hold"} $delay]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "timing %s%s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints" $clock $check $corner $worst $total [llength $ends]]
  }
}

proc report_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create all 0 buffers 0 inverters 0 ties 0 flops 0 gates 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    dict incr counts all
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
      sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers }
      sg13g2_inv_* { dict incr counts inverters }
      sg13g2_tie* { dict incr counts ties }
      sg13g2_*df* { dict incr counts flops }
      sg13g2_slgcp_1 { dict incr counts gates }
    }
  }
  set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
  puts [format "cells: %d in all, %d logic (buffers and ties aside), %d buffers, %d inverters, %d ties, %d flops, %d clock gates, %d macros" \
    [dict get $counts all] $logic [dict get $counts buffers] [dict get $counts inverters] \
    [dict get $counts ties] [dict get $counts flops] [dict get $counts gates] [dict get $counts macros]]
  puts [format "area: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# MACROS AND SUPPLIES
# A macro outside the core, off the manufacturing grid or on another macro,
# or a supply pin left without a net, stops the stage.
proc check_macros_and_supplies {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set problems {}
  set macros {}

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  foreach problem $problems {
    puts "ERROR: $problem"
  }
  if {[llength $problems] > 0} {
    error "macro or supply check failed"
  }
}

# CLOCK ARRIVAL AT THE REGISTERS
# The latencies that also place the port budgets: each register's active edge,
# midway between early and late, with clock gates and the SRAMs left out.
# Returns {clock {corner {mean least most}}} in ns.
proc clock_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set arrivals $clock $corner [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $arrivals
}

proc clock_offset {arrivals corner} {
  expr {[lindex [dict get $arrivals CLK_D2 $corner] 0] - [lindex [dict get $arrivals CLK $corner] 0]}
}

# CLK_D2 AFTER CLK AT THE READ-SIDE CROSSING
# The CLK_D2 registers that take the SRAMs' read data, against the CLK
# registers that they feed. These pairs set the item 7 rows from CLK_D2 to
# CLK, so their mean offset is the one that the tree is padded to.
proc crossing_offset {corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![info exists ::crossing_captures]} {
    set ::crossing_captures [dict create]
    dict for {pin corners} [dict get $latencies CLK_D2] {
      set register [get_full_name [$pin instance]]
      foreach end [get_fanout -from [get_pins $register/Q] -endpoints_only -flat] {
        dict set ::crossing_captures "[get_full_name [$end instance]]/CLK" 1
      }
    }
  }
  set launch {}
  dict for {pin corners} [dict get $latencies CLK_D2] {
    lappend launch [sta::time_sta_ui [dict get $corners $corner]]
  }
  set capture {}
  dict for {pin corners} [dict get $latencies CLK] {
    if {[dict exists $::crossing_captures [get_full_name $pin]]} {
      lappend capture [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "no CLK_D2 to CLK crossing found"
  }
  expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - [tcl::mathop::+ {*}$capture] / [llength $capture]}
}

# The latest CLK register that writes an SRAM (address, data, enables), after
# that SRAM's CLK_D2 edge, the worse of the two SRAMs
proc sram_write_skew {corner} {
  if {![info exists ::sram_writers]} {
    set ::sram_writers [dict create]
    dict for {index inst} [bank_macros] {
      set name [string map {\\ {}} [$inst getName]]
      set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set writers {}
      foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set register [[sta::sta_to_db_pin $pin] getInst]
        if {[[$register getMaster] isSequential] && [[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "CLK"} {
          lappend writers $pin
        }
      }
      if {[llength $writers] == 0} {
        error "no register writes SRAM $name"
      }
      dict set ::sram_writers $name $writers
    }
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times [dict create]
  dict for {pin corners} [dict get $latencies CLK] {
    dict set times CLK [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
  }
  set worst -1e9
  dict for {name writers} $::sram_writers {
    # the SRAMs' clock pins are not among the registers' latencies
    set clock_pin [get_pins [string map {[ \\[ ] \\]} $name]/A_CLK]
    set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $arrival CLK_D2 $corner]} {
      error "no CLK_D2 latency at $name/A_CLK"
    }
    set sram_time [sta::time_sta_ui [dict get $arrival CLK_D2 $corner]]
    foreach pin $writers {
      set launch [string map {\\ {}} [get_full_name $pin]]
      if {![dict exists $times CLK $launch]} {
        error "no CLK latency at $launch"
      }
      set worst [expr {max($worst, [dict get $times CLK $launch] - $sram_time)}]
    }
  }
  return $worst
}

proc report_clock_arrivals {} {
  set arrivals [clock_arrivals]
  dict for {clock corners} $arrivals {
    dict for {corner figures} $corners {
      lassign $figures mean least most
      puts [format "latency %s %s: mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" \
        $clock $corner $mean $least $most [expr {$most - $least}]]
    }
  }
  foreach corner {slow fast} {
    puts [format "offset CLK_D2 after CLK %s: %.3f ns, at the read-side crossing %.3f ns" $corner \
      [clock_offset $arrivals $corner] [crossing_offset $corner]]
    puts [format "latest register writing an SRAM after the SRAM's clock %s: %.3f ns" $corner [sram_write_skew $corner]]
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $latency {
      dict for {corner time} $corners {
        puts [format "latency %s %s at %s: %.3f ns" $clock $corner [get_full_name $pin] [sta::time_sta_ui $time]]
      }
    }
  }
}

# HOLD REPAIR
# The margin is for the group's own paths, whose hold the top's clock
# arrival can eat into. At the output ports it would delay the top's paths:
# with 0.15 ns, a delay cell on each beam_sum output took the top's four-way
# add to -0.185 ns (run 33). The output ports' nets are held while the
# margin is repaired, then repaired alone to the ports' own margin.
# Each port's net and the net into its port buffer
proc port_nets {bterms} {
  set nets {}
  foreach bterm $bterms {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc repair_hold_margins {} {
  set outputs [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}
  }]
  set held [port_nets $outputs]
  foreach net $held {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $::hold_margin
  set early [early_port_nets]
  foreach net $held {
    if {$net ni $early} {
      $net setDoNotTouch 0
    }
  }
  repair_timing -hold -hold_margin $::port_hold_margin
  foreach net $early {
    $net setDoNotTouch 0
  }
  puts "hold repair: [llength $held] output nets held for the margin of $::hold_margin ns, then\
    $::port_hold_margin ns but for the [llength $early] nets of the early output ports"
}

# The nets from the early output registers to their ports
proc early_port_nets {} {
  set block [ord::get_db_block]
  set nets [port_nets [lmap port [get_ports $::early_output_ports] {$block findBTerm [get_full_name $port]}]]
  if {[llength $nets] == 0} {
    error "no nets at the early output ports $::early_output_ports"
  }
  return $nets
}

# Hold at the early output ports on the extracted group, fast corner
proc check_early_port_hold {} {
  set worst 1e9
  foreach port [get_ports $::early_output_ports] {
    set path [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0]
    if {$path eq ""} {
      error "no hold path to [get_full_name $port]"
    }
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  puts [format "hold at the early output ports, fast, extracted: %.3f ns, margin %.3f ns" $worst $::port_hold_margin]
  if {$worst < $::port_hold_margin} {
    error [format "hold at the early output ports is %.3f ns, under the margin of %.3f ns" $worst $::port_hold_margin]
  }
}

# HOLD BUFFERS
# repair_timing names the cells that it adds for hold hold<N>.
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# SRAM PIN DIODES
# check_antennas sees neither the metal nor the gates inside an SRAM. Measured
# on the GDS with both, and with a diode counted only from the metal step that
# joins it, an address pin's net read a cumulative Metal3 ratio of 238 against
# the technology LEF's 200 (run 47), and the SRAM's own Metal2 comes to up to
# 72 times an input's gate area (its LEF), 36% of that limit. So every
# signal input of each SRAM has a diode of its own beside the
# pin, and every gate that an SRAM output drives has one beside it, whether or
# not a check finds a fault: a new route moves the faults to other nets. Each
# diode is named after its SRAM pin, and the route stage puts back on the
# pin's net any that a repair or the clock tree left on another.

# The SRAM pins that take a diode: signal inputs, and outputs with their loads
proc sram_diode_pins {} {
  set pins {}
  foreach inst [dict values [bank_macros]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no SRAM signal pins found for antenna diodes"
  }
  return $pins
}

proc sram_diode_name {iterm} {
  return "[[$iterm getInst] getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_diode"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Where an SRAM pin's diode belongs: at an input pin, or at the first gate
# that an output pin drives (its read-data buffer)
proc sram_diode_site {iterm} {
  if {[$iterm isInputSignal]} {
    return [iterm_xy $iterm]
  }
  foreach load [[$iterm getNet] getITerms] {
    if {$load eq $iterm || ![$load isInputSignal]} continue
    if {[[[$load getInst] getMaster] getName] eq $::antenna_diode} continue
    return [iterm_xy $load]
  }
  error "SRAM output [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives no gate"
}

# Places the diodes of the SRAMs' input pins, fixed, in the rows nearest each
# SRAM's pin edge, each at the free site nearest its pin: pins are taken along
# the edge, and each goes into whichever of the nearest rows puts it closest.
# Each is put on its pin's net, but for the pins named in skip.
proc place_sram_diodes {skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::antenna_diode]
  if {$master eq "NULL"} {
    error "no diode cell $::antenna_diode"
  }
  set width [$master getWidth]
  set pins [dict create]
  foreach iterm [sram_diode_pins] {
    if {[$iterm isInputSignal]} {
      dict lappend pins [$iterm getInst] [concat [iterm_xy $iterm] [list $iterm]]
    }
  }
  set placed 0
  set farthest 0
  dict for {sram entries} $pins {
    set entries [lsort -integer -index 0 $entries]
    set pin_y [lindex $entries 0 1]
    set box [$sram getBBox]
    # the rows beside the pin edge that span the pins, nearest first
    set rows {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] > [$box xMin] || [$rbox xMax] < [$box xMax]} continue
      set distance [expr {min(abs([$rbox yMin] - $pin_y), abs([$rbox yMax] - $pin_y))}]
      lappend rows [list $distance $row]
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::diode_rows - 1}]]
    if {[llength $rows] < $::diode_rows} {
      error "fewer than $::diode_rows rows span the pin edge of [$sram getName]"
    }
    set free {}
    foreach entry $rows {
      lappend free [[[lindex $entry 1] getBBox] xMin]
    }
    foreach entry $entries {
      lassign $entry x y iterm
      set best ""
      for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] distance row
        set next [lindex $free $index]
        set origin [[$row getBBox] xMin]
        set pitch [$row getSpacing]
        set site [expr {$origin + int(round(double($x - $width / 2 - $origin) / $pitch)) * $pitch}]
        set site [expr {max($site, $next)}]
        if {$site + $width > [[$row getBBox] xMax]} continue
        set cost [expr {abs($site + $width / 2 - $x) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $site $row]
        }
      }
      if {$best eq ""} {
        error "no free site for the diode of [$sram getName]/[[$iterm getMTerm] getName]"
      }
      lassign $best cost index site row
      lset free $index [expr {$site + $width}]
      set diode [odb::dbInst_create $block $master [sram_diode_name $iterm]]
      $diode setOrient [$row getOrient]
      $diode setLocation $site [[$row getBBox] yMin]
      $diode setPlacementStatus FIRM
      if {[[$iterm getMTerm] getName] ni $skip} {
        [$diode findITerm A] connect [$iterm getNet]
      }
      set farthest [expr {max($farthest, $cost)}]
      incr placed
    }
  }
  puts [format "SRAM pin diodes: %d placed in the %d rows nearest the pin edges, the farthest %.1f um from its pin" \
    $placed $::diode_rows [expr {$farthest / double($dbu)}]]
}

# Creates the diode of each SRAM pin that has none, and puts each diode on its
# pin's net, but for the pins named in skip. New diodes are placed at their
# site for detailed placement to legalize. Returns the numbers created and put
# on their pins' nets.
proc keep_sram_diodes {{skip {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  if {$master eq "NULL"} {
    error "no diode cell $::antenna_diode"
  }
  set created 0
  set moved 0
  foreach iterm [sram_diode_pins] {
    set name [sram_diode_name $iterm]
    set net [$iterm getNet]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      lassign [sram_diode_site $iterm] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr created
    }
    set pin [$diode findITerm A]
    if {[[$iterm getMTerm] getName] ni $skip && [$pin getNet] ne $net} {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      incr moved
    }
  }
  puts "SRAM pin diodes: $created created, $moved put on their pins' nets"
  return [list $created $moved]
}

# Every SRAM signal input has a diode on its net within reach of the pin, and
# every gate that an SRAM output drives has one within reach of it. Stops
# with the pins that have none.
proc check_sram_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::diode_reach * $dbu}]
  set missing {}
  set worst 0.0
  set count 0
  foreach iterm [sram_diode_pins] {
    set net [$iterm getNet]
    set diodes [lmap other [$net getITerms] {
      expr {[[[$other getInst] getMaster] getName] eq $::antenna_diode ? [$other getInst] : [continue]}
    }]
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates [lmap load [$net getITerms] {
        expr {$load ne $iterm && [$load isInputSignal] &&
              [[[$load getInst] getMaster] getName] ne $::antenna_diode ? $load : [continue]}
      }]
    }
    foreach gate $gates {
      lassign [iterm_xy $gate] gx gy
      set nearest ""
      foreach diode $diodes {
        if {[$diode getPlacementStatus] eq "NONE" || [$diode getPlacementStatus] eq "UNPLACED"} continue
        lassign [iterm_xy [$diode findITerm A]] dx dy
        set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$gate ne $iterm} {
        append pin " at [[$gate getInst] getName]/[[$gate getMTerm] getName]"
      }
      if {$nearest eq "" || $nearest > $reach} {
        lappend missing [expr {$nearest eq "" ? "$pin: no diode on [$net getName]" :
          [format "%s: nearest diode %.1f um away" $pin [expr {$nearest / double($dbu)}]]}]
      } else {
        set worst [expr {max($worst, $nearest / double($dbu))}]
      }
      incr count
    }
  }
  puts [format "SRAM pin diodes: %d of %d pins and gates have a diode within %.1f um (farthest %.1f um)" \
    [expr {$count - [llength $missing]}] $count $::diode_reach $worst]
  if {[llength $missing] > 0} {
    foreach line [lrange $missing 0 19] {
      puts "  $line"
    }
    error "[llength $missing] SRAM pins or the gates that they drive have no antenna diode within $::diode_reach um"
  }
}
