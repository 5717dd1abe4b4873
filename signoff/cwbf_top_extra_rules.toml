# THE TOP WITH THE KIT'S EXTRA DRC RULES
# For `signoff run signoff/cwbf_top_extra_rules.toml --only drc` on the GDS
# that ships. The extra rules run on one core (7,185 s on
# the top of run 6), and above 10,000 cells the sign-off command leaves them
# out at a release, as the top's other configurations do on every run; this
# one runs them alone. It names the design and the macros as
# signoff/cwbf_top_common.toml does and the layout as signoff/cwbf_top.toml
# does, and nothing else, so it serves the drc check only. On run 18's top the
# extra rules had not ended after the three hours that the default patience
# gives them, so they get six.
name = "cwbf_top"
patience = 6
include = "signoff/cwbf_top.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "cwbf_group"
lef = "build/cwbf_top/views/cwbf_group.lef"
gds = "build/cwbf_group/6_final.gds"
lib = { slow = "build/cwbf_top/views/cwbf_group_slow.lib", typical = "build/cwbf_top/views/cwbf_group_typical.lib", fast = "build/cwbf_top/views/cwbf_group_fast.lib" }

[decks]
extra_rules = true

[files]
synth = "build/cwbf_top/synth/1_2_yosys.v"
odb = "build/cwbf_top/6_final.odb"
gds = "build/cwbf_top/6_final.gds"
