# Deliberate fault for the constraint check: the last line names a port that
# the group does not have (mod_bits for mod_bit).
source constraints/cwbf_group/func.sdc
set_input_delay -clock CLK -max 2.8 [get_ports mod_bits*]
