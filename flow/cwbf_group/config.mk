export DESIGN_NAME = cwbf_group
export DESIGN_NICKNAME = cwbf_group
export PLATFORM = ihp-sg13g2

GROUP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
GROUP_SOURCES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(GROUP_ROOT)/designs/cwbf_group.json)

# SOURCES
export VERILOG_FILES = $(addprefix $(GROUP_ROOT)/,$(GROUP_SOURCES))
export SDC_FILE = $(GROUP_ROOT)/constraints/cwbf_group/func.sdc
export SYNTH_HDL_FRONTEND = slang

# DELAY BANK MACRO
# The SRAM views are read in place from the PDK.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Flat: hierarchical synthesis gave 3% more area and 6% more cells, and
# cells keep their module path in their names either way.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 5555
export REMOVE_ABC_BUFFERS = 1
