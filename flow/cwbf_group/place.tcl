source [file join [file dirname [info script]] common.tcl]

read_stage 4_pdn
read_timing
routing_layers

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# SRAM INPUT DIODES
# One beside each SRAM signal input, fixed in the rows nearest the pin edge
# before the cells are placed. The clock pins' diodes join their nets at the
# route stage, since the clock tree's builder would take them for sinks.
place_sram_diodes $sram_clock_pins

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven -timing_driven

# SRAM READ DATA
# Each read data pin drives the read register and its wire toward the
# windows. Release 1.2's first layout left three of them over the SRAM's
# 64 fF limit after extraction (80 fF at the slow corner), so each gets a
# buffer at the pin. insert_buffer stops with a crash on a macro's output.
# The pin's diode stays on the pin's net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_output_buffer]
foreach inst [dict values [bank_macros]] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set name "[$inst getName]_[string map {[ _ ] {}} $pin]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    foreach load [$net getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $antenna_diode} {
        $load disconnect
        $load connect $out
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement

# SRAM OUTPUT DIODES
# One beside each read-data buffer, the gate that an SRAM output drives.
# Repair below can leave an input diode on the net ahead of its pin's; the
# route stage puts it back before detailed routing.
keep_sram_diodes $sram_clock_pins
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Setup is repaired at every corner that is loaded, and binds at the slow one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

global_connect
check_macros_and_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_cells
report_clock_slack slow
report_clock_slack fast
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $build/reports/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt

write_stage 5_place

# PICTURE
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/5_place.png
