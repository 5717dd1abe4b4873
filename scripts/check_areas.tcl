# LIMITS
# The specification, sections Budgets and Floorplan.
set hold_limit_pct 8.0
set start_target_pct 56.0
set start_tolerance_pct 1.0

proc load_block {path lefs} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  set db [odb::dbDatabase_create]
  if {[string match *.odb $path]} {
    odb::read_db $db $path
  } elseif {[string match *.def $path]} {
    foreach lef $lefs {
      if {![file readable $lef]} {
        error "missing file $lef"
      }
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    error "$path is neither a database nor a DEF"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no design in $path"
  }
  return [$chip getBlock]
}

# AREAS
# Standard cells leave out fill and decap (LEF class CORE SPACER); macros and
# hardened blocks are counted apart. A hold buffer is an instance that
# repair_timing -hold inserted, which names it hold followed by a number. Hand
# ECOs must keep that name for their cells to count here.
proc areas {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set result [dict create cells 0.0 cell_count 0 macros 0.0 hold 0.0 hold_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      dict set result macros [expr {[dict get $result macros] + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      dict set result cells [expr {[dict get $result cells] + $area}]
      dict incr result cell_count
      if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} {
        dict set result hold [expr {[dict get $result hold] + $area}]
        dict incr result hold_count
      }
    }
  }
  set core [$block getCoreArea]
  dict set result core [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  if {[dict get $result core] <= 0.0 || [dict get $result cell_count] == 0} {
    error "no core area or no standard cells in [$block getName]"
  }
  dict set result utilization [expr {100.0 * ([dict get $result cells] + [dict get $result macros]) / [dict get $result core]}]
  return $result
}

# FINAL LAYOUT
# A database, or a DEF read with the LEF files in AREA_LEFS.
set lefs [expr {[info exists ::env(AREA_LEFS)] ? $::env(AREA_LEFS) : {}}]
set layout $::env(AREA_LAYOUT)
set block [load_block $layout $lefs]
set final [areas $block]
set failed 0

# HOLD BUFFERS
set hold_pct [expr {100.0 * [dict get $final hold] / [dict get $final cells]}]
puts [format "%s: %.0f um2 of standard cells in %d instances, hold buffers %.0f um2 in %d instances, %.2f%% (limit %.0f%%)" \
  [$block getName] [dict get $final cells] [dict get $final cell_count] [dict get $final hold] \
  [dict get $final hold_count] $hold_pct $hold_limit_pct]
if {$hold_pct >= $hold_limit_pct} {
  incr failed
}

# UTILIZATION
# The group's core was sized for 56% at the start of placement (AREA_START,
# with scan flip-flops and before repair). Repair and the clock tree then add
# cells, so the final figure is reported beside it and the core must not have
# changed.
if {[info exists ::env(AREA_START)]} {
  set start [areas [load_block $::env(AREA_START) $lefs]]
  set start_pct [dict get $start utilization]
  puts [format "%s: utilization %.1f%% at the start (%s, target %.0f%% within %.0f), %.1f%% final, core %.0f um2" \
    [$block getName] $start_pct [file tail $::env(AREA_START)] $start_target_pct $start_tolerance_pct \
    [dict get $final utilization] [dict get $final core]]
  if {abs($start_pct - $start_target_pct) > $start_tolerance_pct} {
    incr failed
  }
  if {abs([dict get $start core] - [dict get $final core]) > 1.0} {
    puts [format "  core changed from %.0f um2 at the start" [dict get $start core]]
    incr failed
  }
} else {
  puts [format "%s: utilization %.1f%% final" [$block getName] [dict get $final utilization]]
}

if {$failed} {
  puts "AREAS FAIL: [$block getName] from $layout"
  exit 1
}
puts "AREAS PASS: [$block getName] from $layout"
