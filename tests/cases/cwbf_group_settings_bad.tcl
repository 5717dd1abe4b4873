# FLOORPLAN
set core_size {680.16 884.52}         ;# grown with the cells
set core_utilization_limit 70.0       ;# percent of the core, macros and scan flops included
set core_margin {4.80 3.78}           ;# die edge to core, x and y
set site_pitch {0.48 3.78}
set bank_halo {40.0 40.0}             ;# wider than the rows that the floorplan cut
set bank_orientation {0 R0 1 R0}      ;# bank 0 left unflipped, its pins face the south edge

# PINS
set pin_layers {Metal2 Metal4}        ;# north and south edges take the vertical layers
set south_pins {mod_bit*}             ;# along the east column, all others on the north edge
set pin_spacing 3.0                   ;# at least this far apart, in um

# TRACKS AND ROUTING
set track_pitch {0.48 0.42}           ;# Metal1 to Metal5, on the cells' grid
set signal_layers {Metal2 TopMetal1}  ;# signals allowed onto the supply layer
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44
set top_strap {TopMetal1 2.2 75.6 13.6}      ;# the supply pins: layer, width, pitch, offset
set bank_strap {Metal5 1.6 20.0 4.0}         ;# over the SRAMs' Metal4 supply pins

# SCAN
set scan_chains {0 clk 1 clk 2 clk_d2 3 clk_d2}   ;# chain 2 moved to CLK_D2

# PLACEMENT
set place_density 0.60
set setup_margin 0.05
