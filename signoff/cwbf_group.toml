include = "signoff/cwbf_group.limits.toml"
design = "designs/cwbf_group.json"

# CLK_D2 is CLK passed through a clock gate at the group's tap, one pulse in
# two, so its edges are CLK's.
related_clocks = [["CLK", "CLK_D2"]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cwbf_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwbf_group/shift.sdc"]

# PORT BUDGETS, FUNCTIONAL MODE
# Derived from the top's paths in the specification, section Budgets.
[[timing.port]]
name = ["mod_bit*"]
modes = ["func"]
input_ns = [0.0, 2.8]                # the top's 2.5 ns, its input buffer and the wire to the die edge

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_apply", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]                # top register and up to 1.2 mm of wire

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.5]               # wire, group select and setup in the top

[[timing.port]]
name = ["beam_sum*"]
modes = ["func"]
output_ns = [0.0, 3.8]               # 1.5 mm of wire, four-input add and setup in the top

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]                # release register and scan bypass in the top

[[timing.port]]
name = ["*"]                         # test ports in functional mode
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after the floorplan, and the RTL ties the scan outputs low until then"

# PORTS THAT THE GROUP DOES NOT READ
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the group's clock gates open on scan_en and its reset bypass sits in the top, so test_mode only keeps the group's port list equal to the top's wiring"

# HAND-OFF VIEWS
# The committed abstract and timing views are the release run's. A change that
# moves one must come with a new release of the views.
[[rebuilt]]
committed = "views/cwbf_group/cwbf_group.lef"
built = "build/cwbf_group/views/cwbf_group.lef"

[[rebuilt]]
committed = "views/cwbf_group/cwbf_group_*.lib"
built = "build/cwbf_group/views/cwbf_group_*.lib"

[files]
synth = "build/cwbf_group/synth/1_2_yosys.v"
odb = "build/cwbf_group/6_final.odb"
gds = "build/cwbf_group/6_final.gds"
