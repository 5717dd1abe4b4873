include = "signoff/cwbf_top.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cwbf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwbf_top/shift.sdc"]

[files]
synth = "build/cwbf_top/synth/1_synth.v"
odb = "build/cwbf_top/final/6_final.odb"
gds = "build/cwbf_top/final/6_final.gds"
