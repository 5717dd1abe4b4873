# Functional constraints with a clock-path slew limit that no clock tree on
# this kit can meet, so the clock-path slew check must fail on it.
source constraints/cwbf_top/func.sdc
set_max_transition 0.05 -clock_path [get_clocks {CLK CLK_D2}]
