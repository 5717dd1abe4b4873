# Deliberate fault for the constraint check: cfg_valid loses its input delay.
source constraints/cwbf_group/func.sdc
unset_input_delay -clock CLK [get_ports cfg_valid]
