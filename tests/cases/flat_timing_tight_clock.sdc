# Shift constraints with 39 ns of setup uncertainty on the 40 ns CLK, which no
# CLK path can meet, so flat timing must report a setup miss on them.
source constraints/cwbf_top/shift.sdc
set_clock_uncertainty -setup 39.0 [get_clocks CLK]
