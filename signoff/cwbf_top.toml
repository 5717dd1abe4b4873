# THE TOP AS RELEASE 1.1 BUILT IT
# The final database of the top's flow, which the antenna ECO starts from.
# Its hand-off views are those of the ECO's layout and are compared in
# signoff/cwbf_top_eco.toml.
include = ["signoff/cwbf_top.limits.toml", "signoff/cwbf_top_common.toml"]

[files]
synth = "build/cwbf_top/synth/1_2_yosys.v"
odb = "build/cwbf_top/6_final.odb"
gds = "build/cwbf_top/6_final.gds"
