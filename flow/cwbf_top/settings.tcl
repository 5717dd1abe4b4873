# SCAN
# Chains of the top's own flops, by the clock that reaches them: the top's
# CLK gates, its CLK_D4 gates, or the hclk port.
set scan_chains {16 CLK 17 CLK_D4 18 CLK_D4 19 HCLK}
set scan_density 0.55

# DOMAIN FENCES
set place_density 0.62                         ;# the strip outside the fences holds 58% of its area
set fence_utilization 0.55                     ;# of a fence, for the logic labelled to it
set d4_fence_utilization 0.68                  ;# the CLK_D4 tap fences, so that the centre keeps room
set domain_growth 1.15                         ;# repair and tree cells still to come
set domain_fanout_limit 16                     ;# nets wider than this carry no domain
set hclk_fence_least 20000.0                   ;# um2, so the bus logic keeps some room

# CLOCK TREE
# The top's other CLK_D4 taps: the prefix of each gate pair in cwbf_clkgen and
# the group whose trunk tap it shares, at either end of the strip.
set d4_taps {u_cic2 u_group0 u_halfband u_group3}
set trunk_buffer sg13g2_buf_16                ;# root, branch and tap nodes
set group_pin_buffer sg13g2_buf_16            ;# after each group gate, at the group's pin
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8                       ;# the kit's fanout limit of 8
set tree_cluster_diameter 60
set tree_buffer_distance 300
set late_leaf_margin 0.15                      ;# ns after the leaf mean
set early_leaf_margin 0.15                     ;# ns ahead of the leaf mean
set late_leaf_reach 600.0                      ;# um, from a late leaf to its new parent
set late_leaf_parent_slowdown 0.01             ;# ns that a new parent may lose
set late_leaf_trials 6                         ;# nearest parents tried for each late leaf
set reset_leaf_reach 300.0                     ;# um, leaf buffers a reset stage may move to
set reset_noncommon_most 1.40                  ;# ns at the slow corner, a reset stage's aim at most (limit 1.5)
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}   ;# longest first
set hold_margin 0.05
set drv_margin 15                              ;# percent of slew and capacitance limits kept free
set max_wire_length 300                        ;# um, longer wires get repeaters at the route stage
set clk_d2_offset 0.0                          ;# a group's clk_d2 pin after its clk pin, aim in ns

# ROUTING
set signal_layers {Metal2 Metal5}
# Metal3 at 0.5, as in the group, left 219 overflows on it and 298 on Metal5,
# all across the CLK fence's west half, where the flows between the strip's
# two ends meet (run 25, global route on the tree database).
set layer_adjustment {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 1.0                         ;# percent off the cumulative limits for the check and repair
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}  ;# no decap, to keep M1.b clean
