source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the group's supply pins. The top reaches them from
# its TopMetal2 straps, so the group draws nothing on TopMetal2. The rails go
# straight up to TopMetal1: a Metal5 strap in the core would block the stacked
# vias of every rail of the other net beneath it (PDN-0179).
lassign $top_strap top_layer top_width top_pitch top_offset
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# BANK GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. VDD! covers
# only the 39 um next to the pin edge, so the Metal5 pitch puts at least one
# strap of each net across that band.
lassign $bank_strap bank_layer bank_width bank_pitch bank_offset
define_pdn_grid -name bank -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid bank -layer $bank_layer -width $bank_width -pitch $bank_pitch -offset $bank_offset
add_pdn_connect -grid bank -layers [list Metal4 $bank_layer]
add_pdn_connect -grid bank -layers [list $bank_layer $top_layer]

pdngen

write_stage 4_pdn
