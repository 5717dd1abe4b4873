export DESIGN_NAME     = cwbf_top
export DESIGN_NICKNAME = cwbf_top
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GROUP_VIEWS ?= $(PROJECT_DIR)/build/cwbf_top/views

# SOURCES
# The group is hardened and stands as a black box from its Liberty view, so its
# sources are left out, except the wrappers that the top instantiates too.
TOP_SELECT = import json, re, sys; \
  root = sys.argv[1]; \
  files = json.load(open(root + "/design.json"))["files"]; \
  group = json.load(open(root + "/designs/cwbf_group.json"))["files"]; \
  own = [f for f in files if f not in group]; \
  text = " ".join(open(root + "/" + f).read() for f in own); \
  used = [f for f in group if f != "rtl/cwbf_group.sv" and re.search(r"\b" + f[4:-3] + r"\b", text)]; \
  print(" ".join(root + "/" + f for f in files if f in own or f in used))
export VERILOG_FILES = $(shell python3 -c '$(TOP_SELECT)' $(PROJECT_DIR))
export SDC_FILE = $(PROJECT_DIR)/constraints/cwbf_top/func.sdc
export SYNTH_HDL_FRONTEND = slang

# HARDENED GROUP
export ADDITIONAL_LEFS = $(GROUP_VIEWS)/cwbf_group.lef
export ADDITIONAL_LIBS = $(GROUP_VIEWS)/cwbf_group_slow.lib

# SYNTHESIS AT THE SLOW CORNER
# Yosys's own ABC pass before mapping is skipped. It folds the Kogge-Stone carry
# trees back into ripple carries, so the NCO's 32-bit phase add missed CLK by
# 1.7 ns after placement with it and by 0.07 ns without it, and it took 16
# minutes on the clutter filter's multiply. The speed script did worse than
# the area one.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 5555
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# The flow's final ABC pass (area script) still folded the carry trees into
# ripple carries: in run 14 the frame counter's increment and the CIC1
# integrator adds were 28 to 30 gates deep and missed CLK. The adders of the
# units named here get Brent-Kung carries with cuts that ABC keeps
# (synth.tcl, lcu_cut.v). On the synthesized netlist without wires, the
# frame increment went from 4.91 to 1.97 ns and the integrator adds from 4.45
# to 2.48 ns, for 1,700 um2 less cell area at the floorplan (run 16). The
# mixer's multiplies gained nothing in a trial and are left out.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/cwbf_top/synth.tcl
export CWBF_CUT_UNITS = cwbf_regs cwbf_cic1 cwbf_nco
