# Lampasas-VCC: RTL to an ASAP7 hard macro
#
# make ci        what continuous integration runs (README)
# make signoff   every level from a clean checkout to GDS, then the sign-off
#                command and the project's own checks
# make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
-include checks/checks.mk

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lampasas_vcc_1k.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci model-test cases cases-check bench function early-placed signoff signoff-run

all: gds views

# Reference model and the bench's cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the model makes today
cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/make_cases.py --out build/cases_check > /dev/null
	diff -r -q build/cases_check tests/cases

# The bench reads its cases from build/v1_3/tests/cases, a path fixed in the
# specification's bench since release 1.3, so the committed cases are copied
# there before every run of it
BENCH_CASES := build/v1_3/tests/cases
$(eval $(call content_stamp,bench_cases,$(shell find tests/cases -type f | sort)))
$(BENCH_CASES)/.copied: $(STAMP_DIR)/bench_cases.sha256
	rm -rf $(BENCH_CASES)
	mkdir -p $(dir $(BENCH_CASES))
	cp -r tests/cases $(BENCH_CASES)
	touch $@

.PHONY: bench-cases
bench-cases: $(BENCH_CASES)/.copied

# Sign-off checks of the sources: lock, design.json and the bench
bench: bench-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff_bench

# The same with mutants and coverage
function: bench-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff_function

# Constraints and taps of the placed design
early-placed: $(PLACE_DIR)/lampasas_vcc.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/lampasas_vcc.def -j 4

ci: model-test cases-check function synth equiv-synth place floorplan-check \
    early-placed xprop cosim cosim-fault-test macro-ports macro-ports-test clock-gates clock-gates-test midframe \
    commit-resets
	$(MAKE) scan-shift slvt-share CHECK_DB=$(PLACE_DIR)/lampasas_vcc.odb SCAN_NETLIST=$(PLACE_DIR)/lampasas_vcc.v
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(PLACE_DIR)/lampasas_vcc.v

# Every stage from the sources to GDS and the views, then the sign-off command
# and the project's own checks on the final layout. A run that ends SIGNOFF
# OPEN lists what is pending in signoff/pending.
signoff: gds route-picture congestion-picture views bench-cases
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks CHECK_DB=$(FINAL_DIR)/lampasas_vcc.def SCAN_NETLIST=$(FINAL_DIR)/lampasas_vcc.v || status=1; \
	PLACED_DEF=$(FINAL_DIR)/lampasas_vcc.def $(MAKE) floorplan-check || status=1; \
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(FINAL_DIR)/lampasas_vcc.v || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
