# The SRAM pin diode check on the placed group, with every diode put on its
# pin's net as the route stage does. DIODE_FAULT is none (the check must
# pass), off_net (one input pin's diode taken off the net) or far (one moved
# 100 um away); in those the check must stop. Exits 0 when it does what it
# must.
source [file join [file dirname [info script]] common.tcl]

read_stage 5_place
keep_sram_diodes
set fault $::env(DIODE_FAULT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [lindex [lmap iterm [sram_diode_pins] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set diode [$block findInst [sram_diode_name $pin]]
switch $fault {
  none {}
  off_net {
    [$diode findITerm A] disconnect
  }
  far {
    lassign [$diode getLocation] x y
    set core [$block getCoreArea]
    set shift [expr {100 * $dbu * ($x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1)}]
    $diode setPlacementStatus PLACED
    $diode setLocation [expr {$x + $shift}] $y
  }
  default {
    error "unknown DIODE_FAULT $fault"
  }
}
puts "diode check, fault $fault at [$diode getName]"
if {[catch {check_sram_diodes} message]} {
  puts "diode check stopped: $message"
  exit [expr {$fault eq "none"}]
}
puts "diode check passed"
exit [expr {$fault ne "none"}]
