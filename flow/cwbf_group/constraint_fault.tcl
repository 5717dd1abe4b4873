# Reads a faulty SDC the way every stage reads the real one, and exits 0 only
# when the constraint check stops it.
source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan
set func_sdc [file normalize $::env(FAULTY_SDC)]

if {[catch {read_timing} message]} {
  puts "constraint check stopped $::env(FAULTY_SDC): $message"
  exit 0
}
puts "constraint check passed $::env(FAULTY_SDC), which it must not"
exit 1
