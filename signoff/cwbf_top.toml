include = ["signoff/cwbf_top.limits.toml", "signoff/cwbf_top_common.toml"]

# FAULTS
# Top mutant 31 of the sign-off draw loses rst_stage3_group1's asynchronous
# reset. The top's benches cannot see a group's reset stage at the ports, so
# the clock generator's unit bench reads every reset output just after rst_n
# falls, and must fail on this copy.
[[fault]]
name = "clkgen_group1_reset"
patch = "tests/cases/faults/clkgen_group1_reset.patch"
command = "make bench-clkgen"
says = "BENCH FAIL"

# HAND-OFF VIEWS
# The committed views are the release run's, and make signoff writes the views
# before this run. A change that moves one must come with a new release of the
# views. The group's abstract and timing views are compared in its own run.
[[rebuilt]]
committed = "views/cwbf_top/cwbf_top.lef"
built = "build/views/cwbf_top/cwbf_top.lef"

[[rebuilt]]
committed = "views/cwbf_top/cwbf_top_*.lib"
built = "build/views/cwbf_top/cwbf_top_*.lib"

[[rebuilt]]
committed = "views/cwbf_top/cwbf_top_*_*.sdc"
built = "build/views/cwbf_top/cwbf_top_*_*.sdc"

[[rebuilt]]
committed = "views/cwbf_group/cwbf_group_*_*.sdc"
built = "build/views/cwbf_group/cwbf_group_*_*.sdc"

[[rebuilt]]
committed = "views/cwbf_top/views.txt"
built = "build/views/cwbf_top/views.txt"

[[rebuilt]]
committed = "views/cwbf_group/views.txt"
built = "build/views/cwbf_group/views.txt"

[[rebuilt]]
committed = "views/item7.txt"
built = "build/views/item7.txt"


[files]
synth = "build/cwbf_top/synth/1_2_yosys.v"
odb = "build/cwbf_top/6_final.odb"
gds = "build/cwbf_top/6_final.gds"
