# FLOORPLAN
set core_utilization 56.0             ;# percent of the core, macros and scan flops included
set core_aspect 1.3                   ;# core height over width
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
set setup_margin 0.05

# CLOCK TREES
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# eight sinks at most and the root is buffered at a fixed distance.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}   ;# with buf_16 listed, every leaf took it (4% more cell area)
set cts_root_buffer sg13g2_buf_16
# At 100 um the leaf clusters fill up (216 for CLK's registers against 269 at
# 50 um), which took 0.05 ns off CLK's latency and 5,700 um2 off cell area.
set cts_cluster {8 100}               ;# sinks and diameter in um of a leaf cluster
set cts_buffer_distance 100
set clk_d2_offset {-0.05 0.05}        ;# CLK_D2 after CLK at the read-side crossing: least, most (ns)
set clock_pin_driver sg13g2_buf_16    ;# the top's buffer at each group clock pin
set clk_d2_estimate_bias {slow 0.055 fast 0.048}   ;# offset on placement estimates less the extracted one (run 23)
set clk_d2_pad_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2}
set clk_d2_pad_limit 6
set clk_d2_root_driver sg13g2_buf_8
# Extraction of the routed group brings CLK's launch nearer to CLK_D2's
# capture at the fast corner than the estimates do. A margin of 0.05 ns left
# nothing at the SRAM address inputs, and 0.10 ns left 0.048 ns at an SRAM
# data input once CLK_D2 came earlier (run 23).
set hold_margin 0.13

# ROUTING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set antenna_diode sg13g2_antennanp
set antenna_rounds 3                  ;# repair and detailed route again, at most
