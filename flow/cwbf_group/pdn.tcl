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
# its TopMetal2 straps, so the group draws nothing on TopMetal2.
lassign $top_strap top_layer top_width top_pitch top_offset
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset

# Metal5 runs along the rails and never crosses them, so the rails still go
# straight up to TopMetal1 and the Metal5 straps join TopMetal1 alone. Each
# strap sits midway between two rails, clear of the rails' via stacks. A strap
# over a rail, or one 2 um wide between two rails, left rails without a stack,
# and pdngen stopped on channels that it could not repair (PDN-0178, PDN-0179).
lassign $core_strap core_layer core_width core_pitch
set row_height [lindex $site_pitch 1]
add_pdn_stripe -grid core -layer $core_layer -width $core_width -pitch $core_pitch \
  -offset [expr {($row_height - $core_width) / 2}] -spacing [expr {$row_height - $core_width}]
add_pdn_connect -grid core -layers [list Metal1 $top_layer]
add_pdn_connect -grid core -layers [list $core_layer $top_layer]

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
