# Synthesis, layout, simulation and equivalence commands, included by the
# top-level Makefile and run from the project's root

TOOL_THREADS := 4
DESIGN_JSON ?= design.json

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
ifndef RTL_FILES
RTL_FILES := $(call design_list,files)
endif
ifndef RTL_INCLUDES
RTL_INCLUDES := $(call design_list,inc)
endif

# Content stamps
#
# A stage is redone when its inputs' content changes, not their dates. Each
# stage depends on a stamp that holds the hashes of its source inputs and is
# rewritten only when they change, so a fresh checkout reuses the results kept
# in build/.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE $(2)
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# Synthesis
#
# SYNTH_NETLIST is the netlist for layout and sign-off. Beside it the run leaves
# the stages and reference for the equivalence check, the Liberty files it read,
# results, the estimate and the cell counts by unit.
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/lampasas_vcc_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/lampasas_vcc.v
SYNTH_LIBERTY := $(SYNTH_DIR)/lampasas_vcc_liberty.txt
SYNTH_UNITS := $(SYNTH_DIR)/lampasas_vcc_units.txt

# An SDC line that gatesyn can't run only warns in the log, but the run record
# turns it into a non-zero exit, so the netlist is removed and make stops.
$(eval $(call content_stamp,synth,tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*)))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) \
	    $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/synth.log | tail -20; rm -f $@; exit 1; }
	@# gatesyn ends with exit 0 on an SDC line that names nothing (SDC-002)
	@if grep -q 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	    grep 'SDC-002' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@tail -2 $(SYNTH_UNITS)

# Layout: $(PNR) script.tcl runs an OpenROAD script in laypnr.
PNR := laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Simulation: $(SIM) [options] files.. compiles and runs a testbench in Poppy.
SIM := poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# The macro models' read-port test also runs their instances in two states,
# where unknown read data must come out as a scrambled word
SIM_TWO_STATE := $(SIM) --two-state=0 --two-state-scope macro_ports_tb.u_ram --two-state-scope macro_ports_tb.u_regfile

# Equivalence
#
# equiv-synth proves SYNTH_NETLIST equal to the RTL. equiv-layout proves
# LAYOUT_NETLIST, a placed netlist with scan stitched, equal to it with scan_en
# held at 0 and the scan outputs taken off both sides. Each job runs in the real
# folder under build/eqcheck, as eqcheck refuses paths through links. Only exit 0
# passes; 1 is a difference, 2 no answer within the budget.
EQUIV_DIR ?= build/eqcheck
EQUIV_BUDGET_S ?= 3600
LAYOUT_NETLIST ?= build/layout/lampasas_vcc.v
EQUIV_JOB := python3 tools/eqcheck/prepare.py --clock clk --clock pclk \
    --liberty $(SYNTH_LIBERTY) --stages $(SYNTH_DIR)/stages --budget $(EQUIV_BUDGET_S) --threads $(TOOL_THREADS)
EQCHECK = cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 \
    || { status=$$?; tail -4 run.log; echo "eqcheck exit $$status in $(1)"; exit 1; }

.PHONY: synth equiv-synth equiv-layout
synth: $(SYNTH_NETLIST)

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_JOB) --out $(EQUIV_DIR)/synth --reference $(SYNTH_DIR)/lampasas_vcc_ref.v --netlist $(SYNTH_NETLIST)
	$(call EQCHECK,$(EQUIV_DIR)/synth)
	@tail -1 $(EQUIV_DIR)/synth/run.log

# The layout swaps cells to RVT, which synthesis does not use, so the layout's
# job reads the slow-corner RVT Liberty as well
RVT_LIBERTY := $(foreach group,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
    SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

equiv-layout: $(SYNTH_NETLIST) $(LAYOUT_NETLIST)
	mkdir -p $(EQUIV_DIR)
	gatesyn ref --top lampasas_vcc $(addprefix --lib ,$(shell cat $(SYNTH_LIBERTY))) --remove-port scan_out \
	    $(addprefix -I ,$(RTL_INCLUDES)) -o $(EQUIV_DIR)/layout_ref.v --findings $(EQUIV_DIR)/layout_ref.findings $(RTL_FILES)
	{ cat $(SYNTH_LIBERTY); printf '%s\n' $(RVT_LIBERTY); } > $(EQUIV_DIR)/layout_liberty.txt
	$(EQUIV_JOB) --liberty $(EQUIV_DIR)/layout_liberty.txt --out $(EQUIV_DIR)/layout --reference $(EQUIV_DIR)/layout_ref.v \
	    --netlist $(LAYOUT_NETLIST) --hold scan_en=0 --remove-port scan_out
	$(call EQCHECK,$(EQUIV_DIR)/layout)
	@tail -1 $(EQUIV_DIR)/layout/run.log

# Mutant proofs
#
# mutant-proofs builds each unit from the RTL and from a copy with one surviving
# mutant applied, and runs the equivalence check on the pair from reset. Proofs
# that are still open run only with MUTANT_PROOF_FLAGS=--all. They are reported
# and leave the target's result alone.
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_FLAGS ?=

.PHONY: mutant-proofs
mutant-proofs:
	python3 tools/eqcheck/mutant_proofs.py --out $(MUTANT_PROOF_DIR) --threads $(TOOL_THREADS) $(MUTANT_PROOF_FLAGS)

# Tools that the commands above run
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
