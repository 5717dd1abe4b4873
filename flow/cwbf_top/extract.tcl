# ROUTED DATABASE
# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own that writes no database.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_db $::env(ROUTE_ODB)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules

# The rules are nominal. The sign-off command takes their capacitance times
# 1.12 at the slow corner and 0.88 at the fast one, and so does the flow.
if {[info exists ::env(CAP_SCALE)]} {
  adjust_rc -cc_factor $::env(CAP_SCALE) -gndc_factor $::env(CAP_SCALE)
}
write_spef $::env(SPEF_OUT)
