source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan
read_timing

# SCAN FLOPS
# scan_replace crashes on a database that holds the power grid, so this stage
# runs before the grid is built.
scan_replace

# ROUGH PLACEMENT
# Chains are ordered by location. This placement only gives that order, and
# the placement stage places every cell anew.
global_placement -density $place_density -overflow 0.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Follow each flop's clock pin back through buffers and clock gates to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "[$inst getName] has a clock from no port"
  }
  dict lappend flops $port $inst
}

# CHAIN ORDER
# A serpentine through bands 40 um tall, north to south, so that neighbours
# on a chain are neighbours on the die.
proc serpentine {insts} {
  set band [expr {40.0 * $::dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(-$y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
foreach port [lsort -unique [dict values $scan_chains]] {
  set members [dict keys [dict filter $scan_chains value $port]]
  set ordered [serpentine [dict get $flops $port]]
  set count [llength $members]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  foreach chain [lsort -integer $members] {
    dict set chains $chain [lrange $ordered 0 [expr {$size - 1}]]
    set ordered [lrange $ordered $size end]
  }
}

# STITCHING
# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port straight from a crossing.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Nor may a chain start on a register behind a beam-sum port. Those hang on
# an early leaf of their own (see the tree stage), so a scan input straight
# into one met hold by 0.048 ns only (run 37's group, sign-off, fast),
# judged from a window register whose clock the placement estimate read
# 0.12 ns late; the hold repair never saw it. Such a register takes the
# second place.
set early_registers [dict create]
foreach pin [get_fanin -to [get_ports $early_output_ports] -startpoints_only -flat] {
  dict set early_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
if {[dict size $early_registers] == 0} {
  error "no register drives $early_output_ports"
}
dict for {chain members} $chains {
  set first [lindex $members 0]
  if {[dict exists $early_registers [$first getName]]} {
    set swap [lsearch -exact -not [lmap inst $members {dict exists $early_registers [$inst getName]}] 1]
    if {$swap < 0} {
      error "chain $chain holds only registers behind $early_output_ports"
    }
    set other [lindex $members $swap]
    lset members 0 $other
    lset members $swap $first
    dict set chains $chain $members
    puts "chain $chain starts on [$other getName] in place of [$first getName]"
  }
}

set enable [[$block findBTerm scan_en] getNet]
set report [open $build/reports/scan_chains.txt w]
dict for {chain members} $chains {
  set last [lindex $members end]
  if {[string match *sync_stage1* [$last getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 $last]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q]]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties the scan outputs low until now.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "chain $chain: [llength $members] flops on [dict get $scan_chains $chain]"
}
close $report

write_stage 3_scan
