# Pilchuck-CWBF build. Every target runs from the repository root.

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF     := signoff run
PYTHON      ?= python3

export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow signoff model cases bench bench-group bench-top bench-bridge bench-bridge-faults \
        mutants mutants-group mutants-top \
        early early-group early-top check-floorplan clean help

all: ci

help:
	@grep -E '^[a-z][a-z0-9_-]+:' Makefile flow/Makefile.* 2>/dev/null | sed 's/:.*//' | sort -u

# MODEL AND VECTORS
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench: bench-group bench-top

bench-group:
	$(SIGNOFF) signoff/cwbf_group.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-group

bench-top:
	$(SIGNOFF) signoff/cwbf_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-top

# BRIDGE UNIT BENCH
# Icarus with the kit's own clock-gate model. The kit's cell file draws one
# "sorry" line for each timing path that Icarus leaves out, which is harmless
# in a zero-delay simulation.
BRIDGE_BUILD := $(BUILD)/bench-bridge
BRIDGE_RTL   := rtl/cwbf_sync.sv rtl/cwbf_clock_gate.sv rtl/cwbf_ahb_slave.sv rtl/cwbf_cdc_bridge.sv
CELL_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(1) is the folder, $(2) the bridge source, $(3) the bench's plusargs
bridge_bench = iverilog -g2012 -DFUNCTIONAL -I tb -s cwbf_bridge_tb -o $(1)/bridge.vvp tb/cwbf_bridge_tb.sv \
	  $(filter-out rtl/cwbf_cdc_bridge.sv,$(BRIDGE_RTL)) $(2) \
	  -l $(CELL_MODELS)/sg13g2_stdcell.v -l $(CELL_MODELS)/sg13g2_udp.v > $(1)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/iverilog.log; exit 1; }; \
	vvp -n $(1)/bridge.vvp $(3) > $(1)/bridge.log 2>&1

bench-bridge:
	@mkdir -p $(BRIDGE_BUILD)
	@$(call bridge_bench,$(BRIDGE_BUILD),rtl/cwbf_cdc_bridge.sv,); \
	  grep -E '^(BENCH|hresetn sweep|rst_n sweep|[0-9]+ transfers)' $(BRIDGE_BUILD)/bridge.log; \
	  grep -q '^BENCH PASS$$' $(BRIDGE_BUILD)/bridge.log && ! grep -q '^BENCH FAIL' $(BRIDGE_BUILD)/bridge.log

# Three broken copies of the bridge must each fail the bench: the payload
# cleared by hresetn (the design before R13), the CLK end taking a request
# from before rst_n, and rst_n clearing the read data.
bench-bridge-faults:
	@mkdir -p $(BRIDGE_BUILD)/payload $(BRIDGE_BUILD)/stale $(BRIDGE_BUILD)/cleared
	@perl -0pe "s/always_ff \@\(posedge wdata_clk\) begin\n/always_ff \@(posedge wdata_clk or negedge hresetn) if (!hresetn) begin\n    request_address <= 7'd0;\n    request_write   <= 1'b0;\n    request_wdata   <= 32'd0;\n  end else begin\n/" \
	  rtl/cwbf_cdc_bridge.sv > $(BRIDGE_BUILD)/payload/cwbf_cdc_bridge.sv
	@sed "s/request_seen_idle <= 1'b0;/request_seen_idle <= 1'b1;/" rtl/cwbf_cdc_bridge.sv \
	  > $(BRIDGE_BUILD)/stale/cwbf_cdc_bridge.sv
	@sed -e 's/negedge read_rst_n/negedge clk_rst_n/' -e 's/if (!read_rst_n)/if (!clk_rst_n)/' \
	  rtl/cwbf_cdc_bridge.sv > $(BRIDGE_BUILD)/cleared/cwbf_cdc_bridge.sv
	@for fault in payload:+sweep=hrst stale:+sweep=rst cleared:+sweep=rst; do \
	  name=$${fault%%:*}; \
	  cmp -s rtl/cwbf_cdc_bridge.sv $(BRIDGE_BUILD)/$$name/cwbf_cdc_bridge.sv \
	    && { echo "fault $$name: the edit did not apply"; exit 1; }; \
	  $(call bridge_bench,$(BRIDGE_BUILD)/$$name,$(BRIDGE_BUILD)/$$name/cwbf_cdc_bridge.sv,$${fault#*:}); \
	  grep -m 1 -E '^BENCH FAIL' $(BRIDGE_BUILD)/$$name/bridge.log \
	    || { echo "fault $$name was not caught by the bridge bench"; exit 1; }; \
	done

# CLOCK GENERATOR UNIT BENCH
# The four CLK_D4 gates are compared with each other and with the
# specification's CLK_D4 edges at every CLK edge. The top bench cannot see the
# gates of the second CIC and the half-bands, and it learns the output offset
# that a shifted one would move. Same cell models and log filter as the bridge
# bench.
CLKGEN_BUILD := $(BUILD)/bench-clkgen

.PHONY: bench-clkgen bench-clkgen-faults

# $(1) is the folder, $(2) the clock generator source
clkgen_bench = iverilog -g2012 -DFUNCTIONAL -I tb -s cwbf_clkgen_tb -o $(1)/clkgen.vvp tb/cwbf_clkgen_tb.sv \
	  rtl/cwbf_sync.sv rtl/cwbf_clock_gate.sv $(2) \
	  -l $(CELL_MODELS)/sg13g2_stdcell.v -l $(CELL_MODELS)/sg13g2_udp.v > $(1)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/iverilog.log; exit 1; }; \
	vvp -n $(1)/clkgen.vvp > $(1)/clkgen.log 2>&1

bench-clkgen:
	@mkdir -p $(CLKGEN_BUILD)
	@$(call clkgen_bench,$(CLKGEN_BUILD),rtl/cwbf_clkgen.sv); \
	  grep -E '^(BENCH|fixed falls|random resets|stopped CLK|test_mode|falls after|reset falls|[0-9]+ CLK edges)' $(CLKGEN_BUILD)/clkgen.log; \
	  grep -q '^BENCH PASS$$' $(CLKGEN_BUILD)/clkgen.log && ! grep -q '^BENCH FAIL' $(CLKGEN_BUILD)/clkgen.log

# Broken copies of the clock generator, each of which must fail the bench: the
# second CIC's enable copy one CLK edge early, the half-band gate's enable tied
# high, the second CIC's copy cleared one CLK edge after the others, each
# rst_stage3 copy without its asynchronous reset, and the two synchronizers
# (rst_stage1 and rst_stage2, and the stream's) without theirs.
CLKGEN_STAGES := group0 group1 group2 group3 core cic2 halfband divider stream
CLKGEN_FAULTS := early tied late $(CLKGEN_STAGES) synchronizer stream_sync

bench-clkgen-faults:
	@for name in $(CLKGEN_FAULTS); do mkdir -p $(CLKGEN_BUILD)/$$name; done
	@sed "s/d4_enable_cic2 <= (d4_phase == 2'd2);/d4_enable_cic2 <= (d4_phase == 2'd1);/" rtl/cwbf_clkgen.sv \
	  > $(CLKGEN_BUILD)/early/cwbf_clkgen.sv
	@sed "s/\.enable     (d4_enable_halfband),/.enable     (1'b1),/" rtl/cwbf_clkgen.sv \
	  > $(CLKGEN_BUILD)/tied/cwbf_clkgen.sv
	@perl -0pe "s/(end else if \()!rst_stage3_divider(\) begin\n      d4_enable_cic2 <= 1'b0;)/\$$1!divider_late\$$2/; \
	  s/(\n  logic       cic2_reset_clk;\n)/\n  logic       divider_late;\$$1/; \
	  s/(\n  \/\/ CLK RESET STATE TO HCLK\n)/\n  always_ff \@(posedge core_clk or negedge test_rst_n) begin\n    if (!test_rst_n) divider_late <= 1'b0;\n    else divider_late <= rst_stage3_divider;\n  end\n\$$1/" \
	  rtl/cwbf_clkgen.sv > $(CLKGEN_BUILD)/late/cwbf_clkgen.sv
	@for stage in $(CLKGEN_STAGES); do \
	  perl -0pe "s/always_ff \@\(posedge (\S+) or negedge \w+\) begin\n    if \(!\w+\) begin\n      rst_stage3_$$stage <= 1'b0;\n    end else begin\n      (rst_stage3_$$stage <= [^;]+;)\n    end\n/always_ff \@(posedge \$$1) begin\n    \$$2\n/" \
	    rtl/cwbf_clkgen.sv > $(CLKGEN_BUILD)/$$stage/cwbf_clkgen.sv; \
	done
	@sed "s/\.rst_n   (rst_n),/.rst_n   (1'b1),/" rtl/cwbf_clkgen.sv > $(CLKGEN_BUILD)/synchronizer/cwbf_clkgen.sv
	@sed "s/\.rst_n   (test_rst_n),/.rst_n   (1'b1),/" rtl/cwbf_clkgen.sv > $(CLKGEN_BUILD)/stream_sync/cwbf_clkgen.sv
	@for name in $(CLKGEN_FAULTS); do \
	  cmp -s rtl/cwbf_clkgen.sv $(CLKGEN_BUILD)/$$name/cwbf_clkgen.sv \
	    && { echo "fault $$name: the edit did not apply"; exit 1; }; \
	  $(call clkgen_bench,$(CLKGEN_BUILD)/$$name,$(CLKGEN_BUILD)/$$name/cwbf_clkgen.sv); \
	  caught=$$(grep -m 1 -E '^BENCH FAIL' $(CLKGEN_BUILD)/$$name/clkgen.log) \
	    || { echo "fault $$name was not caught by the clock generator bench"; exit 1; }; \
	  echo "fault $$name: $$caught"; \
	done

# REGISTER FILE UNIT BENCH
# The register file with the design's clock generator, so CLK_D4 comes from
# its own clock gate. Same cell models and log filter as the bridge bench.
REGS_BUILD := $(BUILD)/bench-regs
REGS_RTL   := rtl/cwbf_sync.sv rtl/cwbf_clock_gate.sv rtl/cwbf_clkgen.sv

.PHONY: bench-regs bench-regs-faults

# $(1) is the folder, $(2) the register file source, $(3) the bench's plusargs
regs_bench = iverilog -g2012 -DFUNCTIONAL -I tb -s cwbf_regs_tb -o $(1)/regs.vvp tb/cwbf_regs_tb.sv \
	  $(REGS_RTL) $(2) \
	  -l $(CELL_MODELS)/sg13g2_stdcell.v -l $(CELL_MODELS)/sg13g2_udp.v > $(1)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/iverilog.log; exit 1; }; \
	vvp -n $(1)/regs.vvp $(3) > $(1)/regs.log 2>&1

bench-regs:
	@mkdir -p $(REGS_BUILD)
	@$(call regs_bench,$(REGS_BUILD),rtl/cwbf_regs.sv,); \
	  grep -E '^(BENCH|random resets|DROP_COUNT saturation|  |[0-9]+ CLK edges)' $(REGS_BUILD)/regs.log; \
	  grep -q '^BENCH PASS$$' $(REGS_BUILD)/regs.log && ! grep -q '^BENCH FAIL' $(REGS_BUILD)/regs.log

# Broken copies of the register file, each of which must fail the bench: the
# sample counter one CLK_D4 edge late (counting on the pulse through one more
# CLK_D4 register), the sample counter kept through rst_n, a drop counted at
# two CLK edges, DROP_COUNT restarting at 0 when a clear meets a drop, and
# DROP_COUNT wrapping in place of saturating.
bench-regs-faults:
	@mkdir -p $(REGS_BUILD)/late $(REGS_BUILD)/unreset $(REGS_BUILD)/double $(REGS_BUILD)/restart $(REGS_BUILD)/wrap
	@perl -0pe 's/\(sample_pulse\)/(sample_late)/g; s/(\n  assign drop_event = [^\n]*\n)/$$1\n  logic sample_late;\n\n  always_ff \@(posedge clk_d4 or negedge rst_n) begin\n    if (!rst_n) sample_late <= 1\x27b0;\n    else sample_late <= sample_pulse;\n  end\n/' \
	  rtl/cwbf_regs.sv > $(REGS_BUILD)/late/cwbf_regs.sv
	@sed -e "s/sample_count <= 32'd0;/sample_count <= sample_count;/" \
	  -e "s/logic \[31:0\] sample_count;/logic [31:0] sample_count = 32'd0;/" \
	  rtl/cwbf_regs.sv > $(REGS_BUILD)/unreset/cwbf_regs.sv
	@sed 's/assign drop_event = drop_pulse & d4_edge_next;/assign drop_event = drop_pulse \& frame_phase[0];/' \
	  rtl/cwbf_regs.sv > $(REGS_BUILD)/double/cwbf_regs.sv
	@sed "s/drop_count <= 16'd1;/drop_count <= 16'd0;/" rtl/cwbf_regs.sv > $(REGS_BUILD)/restart/cwbf_regs.sv
	@sed "s/drop_count != 16'hFFFF/1'b1/" rtl/cwbf_regs.sv > $(REGS_BUILD)/wrap/cwbf_regs.sv
	@for fault in late:+phase=random unreset:+phase=random double:+phase=random restart:+phase=random \
	    wrap:+phase=saturation; do \
	  name=$${fault%%:*}; \
	  cmp -s rtl/cwbf_regs.sv $(REGS_BUILD)/$$name/cwbf_regs.sv \
	    && { echo "fault $$name: the edit did not apply"; exit 1; }; \
	  $(call regs_bench,$(REGS_BUILD)/$$name,$(REGS_BUILD)/$$name/cwbf_regs.sv,$${fault#*:}); \
	  grep -m 1 -E '^BENCH FAIL' $(REGS_BUILD)/$$name/regs.log \
	    || { echo "fault $$name was not caught by the register file bench"; exit 1; }; \
	done

# CUT CARRY MAP
# The top's synthesis maps the carries of its CLK-domain adders with
# flow/cwbf_top/lcu_cut.v. Its equivalence with Yosys's own arithmetic is
# proved at ten widths; three broken copies must fail: one bit's carry
# dropped, the carry-in ignored, and each node joined one bit too near.
LCU_BUILD := $(BUILD)/lcu-cut

.PHONY: check-lcu-cut check-lcu-cut-faults
check-lcu-cut:
	scripts/check_lcu_cut.sh flow/cwbf_top/lcu_cut.v $(LCU_BUILD)/map

check-lcu-cut-faults:
	@mkdir -p $(LCU_BUILD)
	@sed 's/g\[s\*WIDTH+j-D\]);/g[s*WIDTH+j-D] \& (j != 5));/' flow/cwbf_top/lcu_cut.v > $(LCU_BUILD)/dropped.v
	@sed 's/G\[0\] | (P\[0\] & CI)/G[0]/' flow/cwbf_top/lcu_cut.v > $(LCU_BUILD)/carry_in.v
	@sed 's/g\[s\*WIDTH+j-D\]);/g[s*WIDTH+j-D+1]);/' flow/cwbf_top/lcu_cut.v > $(LCU_BUILD)/near.v
	@for fault in dropped carry_in near; do \
	  cmp -s flow/cwbf_top/lcu_cut.v $(LCU_BUILD)/$$fault.v && { echo "fault $$fault: the edit did not apply"; exit 1; }; \
	  if scripts/check_lcu_cut.sh $(LCU_BUILD)/$$fault.v $(LCU_BUILD)/$$fault > $(LCU_BUILD)/$$fault.log 2>&1; then \
	    echo "fault $$fault was not caught by the carry map check"; exit 1; \
	  else \
	    echo "fault $$fault: caught, $$(grep -c 'NOT EQUIVALENT' $(LCU_BUILD)/$$fault.log) of 10 widths fail"; \
	  fi; \
	done

# GROUP VIEW MERGE
# flow/cwbf_group/merge_view.py on a small grid of models with known figures,
# and six broken grids that it must stop on. Seven broken copies of the
# script must fail the check: the output pins' capacitance kept, the model's
# clock-to-output rows or its setup and hold figures kept in place of the
# measured ones, rise and fall swapped, setup and hold swapped, the scalar
# clock tree paths kept, and the base model's path written at every slew.
MERGE_BUILD := $(BUILD)/merge-view

.PHONY: check-merge-view check-merge-view-faults
check-merge-view:
	$(PYTHON) scripts/check_merge_view.py $(MERGE_BUILD)/check

check-merge-view-faults:
	@mkdir -p $(MERGE_BUILD)
	@sed 's/base_lines\[number\] = f"{found.group(1)}capacitance : 0.0000;"/pass/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/capacitance.py
	@sed 's/value = points\[clock_slew, load\]\[column\]/value = model_value/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/model_rows.py
	@sed 's/edge = "rise" if table/edge = "fall" if table/; s/ else "fall"$$/ else "rise"/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/edges.py
	@sed 's/value = points\[clock_slew, data_slew\]/value = models[clock_slew, data_slew][place]["values"][0]/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/model_checks.py
	@sed 's/check = "setup" if kind == "setup_rising" else "hold"/check = "hold" if kind == "setup_rising" else "setup"/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/swapped_checks.py
	@sed 's/^        if kind in TREE_TYPES:$$/&\n            continue/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/scalar_trees.py
	@sed 's/values("{numbers(row)}")/values("{numbers([table["values"][0]] * len(row))}")/' \
	  flow/cwbf_group/merge_view.py > $(MERGE_BUILD)/base_trees.py
	@for fault in capacitance model_rows edges model_checks swapped_checks scalar_trees base_trees; do \
	  cmp -s flow/cwbf_group/merge_view.py $(MERGE_BUILD)/$$fault.py && { echo "fault $$fault: the edit did not apply"; exit 1; }; \
	  if MERGE_VIEW=$(MERGE_BUILD)/$$fault.py $(PYTHON) scripts/check_merge_view.py $(MERGE_BUILD)/$$fault > $(MERGE_BUILD)/$$fault.log 2>&1; then \
	    echo "fault $$fault was not caught by the merge check"; exit 1; \
	  else \
	    echo "fault $$fault: caught, $$(grep -m 1 '^FAIL' $(MERGE_BUILD)/$$fault.log)"; \
	  fi; \
	done

mutants: mutants-group mutants-top

mutants-group:
	$(SIGNOFF) signoff/cwbf_group.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-group

mutants-top:
	$(SIGNOFF) signoff/cwbf_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-top

# BANK PORT PROOF
# Control mutant 93 of the top's draw loads the SRAM port registers of
# cwbf_bank at every CLK edge. formal/bank_ports.sby proves that every SRAM of
# such a group samples the same pins at every CLK_D2 edge as the design's,
# with cwbf_clkgen dividing the clock, and covers the port registers holding
# other values between edges. Two inputs must fail: port registers that load
# at the CLK_D2 edges, and mutant 93 with test_mode free, which lets every
# CLK pulse through to CLK_D2. Each task runs on one thread, and the proof
# takes 10 to 20 minutes.
BANK_PORTS_BUILD  := $(BUILD)/formal/bank-ports
BANK_PORTS_SOURCE := $(BANK_PORTS_BUILD)/source
BANK_LOAD_TEST    := end else if (!phase\[0\]) begin

.PHONY: bank-ports-source prove-bank-ports prove-bank-ports-faults

bank-ports-source:
	@mkdir -p $(BANK_PORTS_SOURCE)/mutant93 $(BANK_PORTS_SOURCE)/odd
	@sed -e 's/^module cwbf_bank (/module cwbf_bank_mutant (/' -e "s/$(BANK_LOAD_TEST)/end else if (!1'b0) begin/" \
	  rtl/cwbf_bank.sv > $(BANK_PORTS_SOURCE)/mutant93/cwbf_bank_mutant.sv
	@sed -e 's/^module cwbf_bank (/module cwbf_bank_mutant (/' -e "s/$(BANK_LOAD_TEST)/end else if (phase[0]) begin/" \
	  rtl/cwbf_bank.sv > $(BANK_PORTS_SOURCE)/odd/cwbf_bank_mutant.sv
	@sed -e 's/^module cwbf_group #(/module cwbf_group_mutant #(/' -e 's/^    cwbf_bank u_bank (/    cwbf_bank_mutant u_bank (/' \
	  rtl/cwbf_group.sv > $(BANK_PORTS_SOURCE)/cwbf_group_mutant.sv
	@for copy in bank:mutant93/cwbf_bank_mutant bank:odd/cwbf_bank_mutant group:cwbf_group_mutant; do \
	  test "$$(diff rtl/cwbf_$${copy%%:*}.sv $(BANK_PORTS_SOURCE)/$${copy#*:}.sv | grep -c '^>')" = 2 \
	    || { echo "$${copy#*:}: the edits did not apply"; exit 1; }; \
	done

# $(1) is the task
bank_ports = MUTANT_SOURCE=$(BANK_PORTS_SOURCE) sby -f --prefix $(BANK_PORTS_BUILD)/bank_ports formal/bank_ports.sby $(1) \
	  > $(BANK_PORTS_BUILD)/$(1).log 2>&1

prove-bank-ports: bank-ports-source
	@for task in cover prove; do \
	  $(call bank_ports,$$task); status=$$?; \
	  grep -E 'summary: (engine|  reached|  failed|Elapsed clock)|DONE' $(BANK_PORTS_BUILD)/$$task.log; \
	  test $$status = 0 || exit 1; \
	done

prove-bank-ports-faults: bank-ports-source
	@for task in odd shift; do \
	  $(call bank_ports,$$task); \
	  grep -q '^FAIL' $(BANK_PORTS_BUILD)/bank_ports_$$task/status \
	    || { echo "fault $$task was not caught by the bank port proof"; exit 1; }; \
	  echo "fault $$task: caught, $$(grep -m 1 -o 'failed assertion.*' $(BANK_PORTS_BUILD)/$$task.log)"; \
	done

# WINDOW PROOF
# formal/window.sby proves one channel's packer, phase gates and window
# against release 1.1.1's packer, serializer and fine delay by k-induction,
# at slots 0 and 7 and at slot 3 with 20 fine taps. Two faults must fail: a
# window that drops bit 0 of every word, and packer gates decoded one edge
# late. Each task runs on one thread, about 2 minutes in all. The tasks share
# one status database under the prefix, so the proof and its faults run one
# after the other: run side by side under make -j, the slot 0 proof passed
# both engines and was left without its status file.
WINDOW_BUILD  := $(BUILD)/formal/window
WINDOW_SOURCE := $(WINDOW_BUILD)/source

.PHONY: window-source prove-window prove-window-faults

window-source:
	@mkdir -p $(WINDOW_SOURCE)/r35 $(WINDOW_SOURCE)/r38
	@sed -e "s/window <= {window\[31:0\], load_word};/window <= {window[31:1], 1'b0, load_word[31:1], 1'b0};/" \
	  rtl/cwbf_serializer.sv > $(WINDOW_SOURCE)/r35/cwbf_serializer.sv
	@sed -e 's/(4 \* SLOT + 32 - p) % 32;/(4 * SLOT + 33 - p) % 32;/' \
	  rtl/cwbf_packer.sv > $(WINDOW_SOURCE)/r38/cwbf_packer.sv
	@for copy in serializer:r35:1 packer:r38:1; do \
	  name=$${copy%%:*}; fault=$${copy#*:}; fault=$${fault%:*}; \
	  test "$$(diff rtl/cwbf_$$name.sv $(WINDOW_SOURCE)/$$fault/cwbf_$$name.sv | grep -c '^>')" = $${copy##*:} \
	    || { echo "$$fault/cwbf_$$name.sv: the edits did not apply"; exit 1; }; \
	done

# $(1) is the task
window = rm -rf $(WINDOW_BUILD)/window_$(1); \
	  WINDOW_SOURCE=$(WINDOW_SOURCE) sby -j 1 -f --prefix $(WINDOW_BUILD)/window formal/window.sby $(1) \
	  > $(WINDOW_BUILD)/$(1).log 2>&1

prove-window:
	@mkdir -p $(WINDOW_BUILD)
	@failed=""; \
	for task in slot0 slot7 taps20; do \
	  $(call window,$$task); \
	  grep -E 'summary: (engine|successful|  failed|Elapsed clock)|DONE' $(WINDOW_BUILD)/$$task.log; \
	  grep -q '^PASS' $(WINDOW_BUILD)/window_$$task/status 2>/dev/null || failed="$$failed $$task"; \
	done; \
	test -z "$$failed" || { echo "window proof not passed:$$failed"; exit 1; }

prove-window-faults: window-source
	@for task in r35 r38; do \
	  $(call window,$$task); \
	  grep -q '^FAIL' $(WINDOW_BUILD)/window_$$task/status 2>/dev/null \
	    || { echo "fault $$task was not caught by the window proof"; exit 1; }; \
	  echo "fault $$task: caught, $$(grep -m 1 -o 'failed assertion.*' $(WINDOW_BUILD)/$$task.log)"; \
	done

# CONTINUOUS INTEGRATION
# Function at both levels runs beside the group's flow; the top is synthesized
# once the group's views exist.
ci:
	$(PYTHON) model/test_model.py
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	@echo "ci: 18 passed, 0 failed"

ci-function:
	$(SIGNOFF) signoff/cwbf_group.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff/ci-group
	$(SIGNOFF) signoff/cwbf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-top
	$(MAKE) --no-print-directory bench-bridge bench-bridge-faults bench-regs bench-regs-faults
	$(MAKE) --no-print-directory bench-clkgen bench-clkgen-faults
	$(MAKE) --no-print-directory check-lcu-cut check-lcu-cut-faults
	$(MAKE) --no-print-directory check-merge-view check-merge-view-faults
	$(MAKE) --no-print-directory prove-bank-ports-faults
	$(MAKE) --no-print-directory prove-window
	$(MAKE) --no-print-directory prove-window-faults

ci-flow:
	$(MAKE) --no-print-directory group-place group-check group-check-faults group-diode-faults group-constraint-faults THREADS=6
	$(SIGNOFF) signoff/cwbf_group.toml --early $(BUILD)/cwbf_group/5_place.odb -j 4 --out $(BUILD)/signoff/early-group
	$(MAKE) --no-print-directory top-synth TOP_THREADS=6
	$(SIGNOFF) signoff/cwbf_top.toml --early $(BUILD)/cwbf_top/synth/1_2_yosys.v -j 4 --out $(BUILD)/signoff/early-top

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each
# level, the project's own checks, the stricter antenna deck on the group's
# GDS (beside the top's flow) and on the top's (beside the own checks), the
# proofs (beside the flows) and the hand-off views. The group's sign-off runs beside the top's flow, which needs only the
# group's views. The top's sign-off compares the hand-off views with the
# committed ones, so it waits for them. Runs repeat exactly only at a fixed
# thread count, so the flows' counts are pinned here. Each sign-off run writes
# its figures to runs/signoff.csv (--record), to be committed with the run's
# record, and no two of them run at once. Every step runs, and the target
# fails at the end if one failed.
RELEASE_GROUP_THREADS := 5
RELEASE_TOP_THREADS := 10

# $(1) is the configuration's name, run in the background
background_signoff = ( $(SIGNOFF) signoff/$(1).toml --record -j $(THREADS) --out $(BUILD)/signoff/$(1) \
	    > $(BUILD)/signoff/$(1).log 2>&1; echo $$? > $(BUILD)/signoff/$(1).status ) &
background_status = cat $(BUILD)/signoff/$(1).log; test "$$(cat $(BUILD)/signoff/$(1).status)" = 0 || status=1

signoff:
	@mkdir -p $(BUILD)/signoff; status=0; \
	( $(MAKE) --no-print-directory prove-bank-ports prove-window > $(BUILD)/signoff/proofs.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/proofs.status ) & \
	$(MAKE) --no-print-directory group-final group-views GROUP_THREADS=$(RELEASE_GROUP_THREADS) || status=1; \
	$(call background_signoff,cwbf_group) \
	( $(MAKE) --no-print-directory check-antenna-strict-group > $(BUILD)/signoff/antenna-strict-group.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/antenna-strict-group.status ) & \
	$(MAKE) --no-print-directory top-final TOP_THREADS=$(RELEASE_TOP_THREADS) || status=1; \
	wait; $(call background_status,cwbf_group); \
	cat $(BUILD)/signoff/antenna-strict-group.log; \
	test "$$(cat $(BUILD)/signoff/antenna-strict-group.status)" = 0 || status=1; \
	$(MAKE) --no-print-directory views item7 || status=1; \
	$(SIGNOFF) signoff/cwbf_top.toml --record -j $(THREADS) --out $(BUILD)/signoff/cwbf_top || status=1; \
	( $(MAKE) --no-print-directory check-antenna-strict > $(BUILD)/signoff/antenna-strict.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/antenna-strict.status ) & \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-by-unit power-by-unit-faults POWER_REPORT=$(BUILD)/signoff/cwbf_group/report.json || status=1; \
	$(MAKE) --no-print-directory scan-sim-group scan-sim-top xcheck bench-bridge bench-regs bench-clkgen || status=1; \
	wait; cat $(BUILD)/signoff/antenna-strict.log; \
	test "$$(cat $(BUILD)/signoff/antenna-strict.status)" = 0 || status=1; \
	tail -n 6 $(BUILD)/signoff/proofs.log; \
	test "$$(cat $(BUILD)/signoff/proofs.status)" = 0 || status=1; \
	exit $$status

# PHYSICAL FLOW
-include flow/Makefile.group
-include flow/Makefile.top
-include flow/Makefile.dft
-include flow/Makefile.checks
-include flow/Makefile.views
-include flow/Makefile.pictures
-include flow/Makefile.docs
-include flow/Makefile.power

clean:
	rm -rf $(BUILD)/*
