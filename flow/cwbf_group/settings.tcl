# FLOORPLAN
set core_size {672.96 876.96}         ;# the outline of release 1.1, kept for the top's floorplan
set core_utilization_limit 60.0       ;# percent of the core, macros and scan flops included
set core_margin {4.80 3.78}           ;# die edge to core, x and y
set site_pitch {0.48 3.78}
set bank_halo {12.0 20.0}             ;# x, then y (the pin channel toward the central band)
set bank_orientation {0 MX 1 R0}      ;# bank 0 south-west, bank 1 north-west

# PINS
set pin_layers {Metal2 Metal4}        ;# north and south edges take the vertical layers
set south_pins {mod_bit*}             ;# along the east column, all others on the north edge
set pin_spacing 3.0                   ;# at least this far apart, in um

# TRACKS AND ROUTING
set track_pitch {0.48 0.42}           ;# Metal1 to Metal5, on the cells' grid
set signal_layers {Metal2 Metal5}     ;# lowest and highest routing layer for signals
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44
set top_strap {TopMetal1 2.2 75.6 13.6}      ;# the supply pins: layer, width, pitch, offset
set core_strap {Metal5 1.2 37.8}             ;# layer, width, pitch, each strap midway between two rails
set bank_strap {Metal5 1.6 20.0 4.0}         ;# over the SRAMs' Metal4 supply pins

# SCAN
set scan_chains {0 clk 1 clk 2 clk 3 clk_d2}   ;# chain and the clock port of its flops

# PLACEMENT
set place_density 0.60
set sram_output_buffer sg13g2_buf_4
set setup_margin 0.05

# CLOCK TREES
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# eight sinks at most and the root is buffered at a fixed distance.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}   ;# with buf_16 listed, every leaf took it (4% more cell area)
set cts_root_buffer sg13g2_buf_16
set clock_fanout_limit 8              ;# Liberty's default_max_fanout, which the sign-off command holds clock nets to
# At 100 um the leaf clusters fill up (216 for CLK's registers against 269 at
# 50 um), which took 0.05 ns off CLK's latency and 5,700 um2 off cell area.
set cts_cluster {8 100}               ;# sinks and diameter in um of a leaf cluster
# Root buffers 200 um apart took 0.06 ns off the clock gates' arrival and
# 0.08 ns off the ungated registers' against 100 um, on the placed group of
# release 1.2. A gate's own tree keeps its root buffer: the gate driving its
# leaf buffers directly came out 1.3 ns later.
set cts_buffer_distance 200
# Clock gates count as macros to the tree builder. Eight a cluster within
# 200 um took 0.06 ns off the gated registers' latency against the default of
# four within the whole group.
set cts_gate_cluster {8 200}
set gated_leaf_buffer sg13g2_buf_8
# A phase gate's registers lie one in each channel, over some 230 x 200 um,
# and a window gate's over some 200 x 150 um
set gated_leaf_sinks {phase 4 window 8}  ;# sinks a leaf, by gate
set ungated_pad_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set ungated_pad_limit 6
# Aim of the ungated registers' mean after the gated ones at padding, on
# placement estimates. Extraction of the routed group put them 0.06 ns and
# 0.03 ns later than the estimate at the slow corner (+0.052 to +0.11 ns,
# run 37; +0.015 to +0.04 ns, run 39), and they were then the group's latest
# sinks after the settings' registers.
set ungated_aim -0.03
set early_output_ports {beam_sum*}   ;# their registers go on an early leaf of their own
set early_root_buffer sg13g2_buf_4
set early_pad_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set early_pad_limit 6
# Aim of the early output registers' mean after the earliest register behind
# the phase and window gates, on the tree stage's estimate. Extraction put
# them 0.16 ns (slow) and 0.14 ns (fast) later against those registers than
# the estimate had (run 42: +0.080 and -0.064 ns estimated, +0.24 and
# +0.07 ns extracted), since the gated registers' long leaf wires lose more
# delay at extraction than the early leaf's short chain.
set early_aim {slow -0.15 fast -0.12}
set clk_d2_offset {-0.05 0.05}        ;# CLK_D2 after CLK at the read-side crossing: least, most (ns)
set clock_pin_driver sg13g2_buf_16    ;# the top's buffer at each group clock pin
# Offset on placement estimates less the extracted one. Release 1.1's group
# read 0.055 and 0.048 (run 23). With the read-side crossing's captures in
# the windows, behind their gates, the extracted offset came 0.026 ns later
# than the estimate at the slow corner and about 0.01 ns earlier at the fast
# (run 32). With the SRAMs' clock and the beam-sum registers padded apart,
# it came earlier at both corners: 0.043 and 0.026 ns (run 37), 0.077 and
# 0.066 ns (run 39, -0.068 ns extracted at the slow corner, outside the
# window), and -0.061 ns extracted at the slow corner on run 36. The
# estimate along the global routes reads the same as on placement (within
# 0.006 ns, runs 37 and 39), so the difference comes at extraction. The
# same flow rebuilt here gave 0.063 and 0.051 ns (run 47). With the SRAM pin
# diodes fixed in the rows along the pin edges, it came to 0.012 and
# -0.002 ns (run 48: +0.085 ns extracted at the slow corner, outside the
# window): extraction put every CLK register family but the popcount's
# 0.03 to 0.04 ns earlier against its estimate than in run 47, while the
# CLK_D2 registers moved by 0.01 ns, so the change lies in CLK's shared
# wires. The bias is run 48's. Run 49, with it, estimated 0.049 and 0.014 ns
# and extracted 0.032 and 0.003 ns (bias 0.017 and 0.011 ns); run 51, 0.050
# and 0.014 ns estimated, 0.032 and 0.005 ns extracted.
set clk_d2_estimate_bias {slow 0.012 fast -0.002}
set clk_d2_pad_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set clk_d2_pad_limit 6
set clk_d2_root_driver sg13g2_buf_8
set sram_write_lead 0.08             ;# latest register writing an SRAM after its CLK_D2 edge, slow, placement estimate at padding (ns)
set sram_pad_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set sram_pad_limit 4
# Extraction of the routed group brings CLK's launch nearer to CLK_D2's
# capture at the fast corner than the estimates do. A margin of 0.05 ns left
# nothing at the SRAM address inputs, and 0.10 ns left 0.048 ns at an SRAM
# data input once CLK_D2 came earlier (run 23).
# Release 1.1's group, flat inside the top, kept +0.034 ns of hold at an SRAM
# data input with this margin at 0.13 ns (run 31), so it is 0.15 ns.
set hold_margin 0.15
set port_hold_margin 0.05              ;# at the output ports, after the rest
# The early output registers' ports are left out of hold repair on estimates,
# which read their launch some 0.14 ns early at the fast corner (above), and
# are judged on the extracted group in the final stage against the port
# margin instead. Repaired on estimates, each took a dlygate4sd3_1 of
# 0.69 ns at the slow corner where extraction found 0.093 ns of hold without
# it (run 40), and the top's four-way add missed setup (run 41).

# ROUTING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set antenna_diode sg13g2_antennanp
set antenna_rounds 3                  ;# repair and detailed route again, at most
set antenna_margin 1.0                ;# percent off the cumulative limits for the check and repair
set sram_clock_pins {A_CLK}           ;# their diodes join at the route stage
set diode_rows 3                      ;# rows nearest an SRAM's pin edge that take its diodes
set diode_reach 40.0                  ;# um from an SRAM pin, or the gate that it drives, to its diode
