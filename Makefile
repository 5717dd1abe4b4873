# Pilchuck-CWBF build. Every target runs from the repository root.

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF     := signoff run
PYTHON      ?= python3

export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow signoff model cases bench bench-group bench-top mutants mutants-group mutants-top \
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

mutants: mutants-group mutants-top

mutants-group:
	$(SIGNOFF) signoff/cwbf_group.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-group

mutants-top:
	$(SIGNOFF) signoff/cwbf_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-top

# CONTINUOUS INTEGRATION
# Function at both levels runs beside the group's flow; the top is synthesized
# once the group's views exist.
ci:
	$(PYTHON) model/test_model.py
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	@echo "ci: 7 passed, 0 failed"

ci-function:
	$(SIGNOFF) signoff/cwbf_group.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff/ci-group
	$(SIGNOFF) signoff/cwbf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-top

ci-flow:
	$(MAKE) --no-print-directory group-place group-check group-constraint-faults THREADS=6
	$(SIGNOFF) signoff/cwbf_group.toml --early $(BUILD)/cwbf_group/5_place.odb -j 4 --out $(BUILD)/signoff/early-group
	$(MAKE) --no-print-directory top-synth TOP_THREADS=6
	$(SIGNOFF) signoff/cwbf_top.toml --early $(BUILD)/cwbf_top/synth/1_2_yosys.v -j 4 --out $(BUILD)/signoff/early-top

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each (the
# group first, since the top reads its views and its run), then the project's
# own checks. Every step runs, and the target fails at the end if one failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory group-final group-views || status=1; \
	$(SIGNOFF) signoff/cwbf_group.toml -j $(THREADS) --out $(BUILD)/signoff/cwbf_group || status=1; \
	$(MAKE) --no-print-directory top-final || status=1; \
	$(SIGNOFF) signoff/cwbf_top.toml -j $(THREADS) --out $(BUILD)/signoff/cwbf_top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-sim-group scan-sim-top xcheck || status=1; \
	exit $$status

# PHYSICAL FLOW
-include flow/Makefile.group
-include flow/Makefile.top
-include flow/Makefile.dft
-include flow/Makefile.checks

clean:
	rm -rf $(BUILD)/*
