source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN DATABASE
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(STAGE_DIR)

read_lef $kit/lef/sg13g2_tech.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(GROUP_VIEWS)/cwbf_group_slow.lib
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# scan_replace crashes on a database that holds the power grid, so this stage
# runs between the floorplan and the grid.
scan_replace

# ROUGH PLACEMENT
# Chains are ordered by location. This placement only gives that order: the
# movable cells are unplaced again at the end, and the placement stage places
# every cell anew.
global_placement -density $scan_density -overflow 0.2 -skip_io

# CLOCK DOMAINS
# Each flop's clock pin is followed back through buffers and functional clock
# gates to a divider gate, whose test enable is the test_mode port, or to a port.
proc on_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[on_port $net hclk]} {
      return HCLK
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
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set test_net [[$inst findITerm SCE] getNet]
      if {$test_net ne "NULL" && [on_port $test_net test_mode]} {
        return [expr {[string match *d4_gate* [$inst getName]] ? "CLK_D4" : "CLK"}]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "[$inst getName] has a clock from no divider gate or port"
  }
  dict lappend flops $domain $inst
}
dict for {domain members} $flops {
  puts "scan flops on $domain: [llength $members]"
}

# RESET BYPASS
# Every reset pin must reach its reset port through the test_mode bypass, or be
# the port itself, so that shifting never resets a flop.
proc reset_ports {net} {
  set ports {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

set unbypassed {}
set reset_nets [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set net [$pin getNet]
  if {[dict exists $reset_nets [$net getName]]} continue
  set ports [reset_ports $net]
  set direct [expr {[llength [$net getBTerms]] > 0}]
  # A register without reset has its pin on a tie cell, which never resets.
  set tie_driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie_driven 1
    }
  }
  if {$tie_driven} continue
  dict set reset_nets [$net getName] $ports
  if {!$direct && "test_mode" ni $ports} {
    lappend unbypassed "[$net getName] ($ports)"
  }
}
puts "reset nets: [dict size $reset_nets], without a test_mode bypass: [llength $unbypassed]"
if {[llength $unbypassed] > 0} {
  error "reset nets without a test_mode bypass: [lrange $unbypassed 0 4]"
}

# GROUP CHAINS
# The RTL wires scan_in[4g+c] and scan_out[4g+c] straight to group g's chain c.
for {set g 0} {$g < 4} {incr g} {
  set group [$block findInst u_group$g]
  for {set c 0} {$c < 4} {incr c} {
    set index [expr {4 * $g + $c}]
    foreach {port pin} [list "scan_in\[$index\]" "scan_in\[$c\]" "scan_out\[$index\]" "scan_out\[$c\]"] {
      set net [[$block findBTerm $port] getNet]
      set iterm [$group findITerm $pin]
      if {$net eq "NULL" || [$iterm getNet] ne $net} {
        error "$port is not wired to u_group$g/$pin"
      }
    }
  }
}
puts "group chains: scan_in\[0:15\] and scan_out\[0:15\] reach their groups' chains"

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
foreach domain [lsort -unique [dict values $scan_chains]] {
  set members [dict keys [dict filter $scan_chains value $domain]]
  set ordered [serpentine [dict get $flops $domain]]
  set size [expr {int(ceil([llength $ordered] / double([llength $members])))}]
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

set enable [[$block findBTerm scan_en] getNet]
set report [open $out_dir/scan_chains.txt w]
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
    puts $report "$chain [dict get $scan_chains $chain] [$inst getName]"
  }

  # The RTL ties the top's own scan outputs low until now.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "chain $chain: [llength $members] flops on [dict get $scan_chains $chain], ends on [[lindex $members end] getName]"
}
close $report

# UNPLACE
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# SAVE
write_db $out_dir/3_scan.odb
write_verilog $out_dir/3_scan.v
