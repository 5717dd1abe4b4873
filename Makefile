# Pilchuck-CWBF build. Every target runs from the repository root.

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF     := signoff run
PYTHON      ?= python3

export TMPDIR ?= /tmp

.PHONY: all ci model cases bench bench-group bench-top mutants mutants-group mutants-top \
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

# PHYSICAL FLOW
-include flow/Makefile.group
-include flow/Makefile.top

clean:
	rm -rf $(BUILD)/*
