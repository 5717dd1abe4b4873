design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The hardened group: abstract and timing views written from its own database,
# one session per corner.
[[macro]]
name = "cwbf_group"
lef = "build/cwbf_top/views/cwbf_group.lef"
gds = "build/cwbf_group/6_final.gds"
lib = { slow = "build/cwbf_top/views/cwbf_group_slow.lib", typical = "build/cwbf_top/views/cwbf_group_typical.lib", fast = "build/cwbf_top/views/cwbf_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cwbf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwbf_top/shift.sdc"]

# EXTRA BENCH RUNS
# The bench holds at most twelve runs. These two (design review R14 and R15)
# run under coverage and mutants.
[[extra_bench]]
top = "cwbf_top_tb"
files = ["tb/cwbf_top_tb.sv"]
plusargs = ["+test=hrst_first", "+test=stream_reset"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and the RTL ties the top's own scan outputs low until then"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded (the interface description, section AHB-Lite slave)"

# CROSSINGS
# The specification, section Clock-domain crossings: one request/acknowledge
# bridge between HCLK and CLK, and the CLK side's reset state to HCLK.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request", "u_cdc_bridge.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-register cwbf_sync"

[[crossing]]
scheme = "reset"
from = ["u_clkgen.rst_stage3_core"]
reason = "the CLK side's reset state reaches the HCLK side through cwbf_sync u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.request_write", "u_cdc_bridge.request_wdata", "u_cdc_bridge.request_address"]
to = ["u_cdc_bridge.access_write", "u_cdc_bridge.access_wdata", "u_cdc_bridge.access_address"]
reason = "held stable while the request is high, and captured on CLK only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.response_data"]
to = ["u_ahb_slave.hrdata"]
reason = "held stable while the acknowledge is high, and taken on HCLK only after the synchronized acknowledge"

# POWER
# The chip feeds this block on its ring: four points a net on each of the north
# and south TopMetal2 sides and three on each of the west and east TopMetal1
# sides, as the grid stage lists them.
[power]
sources.VDD = [
  ["TopMetal1", 2874.34, 316.58],
  ["TopMetal1", 2874.34, 627.48],
  ["TopMetal1", 2874.34, 938.38],
  ["TopMetal1", 5.66, 316.58],
  ["TopMetal1", 5.66, 627.48],
  ["TopMetal1", 5.66, 938.38],
  ["TopMetal2", 1080.79, 1246.78],
  ["TopMetal2", 1080.79, 8.18],
  ["TopMetal2", 1799.21, 1246.78],
  ["TopMetal2", 1799.21, 8.18],
  ["TopMetal2", 2517.63, 1246.78],
  ["TopMetal2", 2517.63, 8.18],
  ["TopMetal2", 362.37, 1246.78],
  ["TopMetal2", 362.37, 8.18],
]
sources.VSS = [
  ["TopMetal1", 15.66, 321.58],
  ["TopMetal1", 15.66, 627.48],
  ["TopMetal1", 15.66, 933.38],
  ["TopMetal1", 2864.34, 321.58],
  ["TopMetal1", 2864.34, 627.48],
  ["TopMetal1", 2864.34, 933.38],
  ["TopMetal2", 1083.29, 1236.78],
  ["TopMetal2", 1083.29, 18.18],
  ["TopMetal2", 1796.71, 1236.78],
  ["TopMetal2", 1796.71, 18.18],
  ["TopMetal2", 2510.13, 1236.78],
  ["TopMetal2", 2510.13, 18.18],
  ["TopMetal2", 369.87, 1236.78],
  ["TopMetal2", 369.87, 18.18],
]

# DRC
# The kit's extra rules run on one core and took 7,185 s on the top of run 6,
# where they passed. Above 10,000 cells the command leaves them out at a
# release, and every run here does the same.
[decks]
extra_rules = false

