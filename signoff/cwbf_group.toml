include = "signoff/cwbf_group.limits.toml"
design = "designs/cwbf_group.json"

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
reason = "chains are stitched after synthesis, and the RTL ties the scan outputs low until then"

[files]
synth = "build/cwbf_group/synth/1_2_yosys.v"
odb = "build/cwbf_group/final/6_final.odb"
gds = "build/cwbf_group/final/6_final.gds"
