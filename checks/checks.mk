# Own checks of the RTL and the layout, and the hand-off views

CHECKS_DIR := build/checks
REPORTS_DIR := build/reports
VIEWS_DIR := build/views
CHECK_TIMEOUT_S ?= 1800

# The checks judge what has been built and build nothing themselves. Each reads
# the latest layout unless told otherwise on the command line.
CHECK_DB ?= $(firstword $(wildcard build/final/lampasas_vcc.def build/route/lampasas_vcc.odb build/cts/lampasas_vcc.odb) \
    $(PLACE_DIR)/lampasas_vcc.odb)
SCAN_NETLIST ?= $(firstword $(wildcard build/final/lampasas_vcc.v) $(PLACE_DIR)/lampasas_vcc.v)
SCAN_CHAINS ?= $(firstword $(wildcard build/cts/lampasas_vcc.scan_chains) $(PLACE_DIR)/lampasas_vcc.scan_chains)

# A check writes its log, shows its result lines, and fails with a FAIL line of
# its own, or one added here when it stopped without one.
define run_check
@mkdir -p $(dir $(3))
@$(2) > $(3) 2>&1; status=$$?; \
grep -v -E '^(read |wrote |generated-by:|\[INFO )' $(3); \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then echo "FAIL $(1): exit $$status, see $(3)"; fi; \
exit $$status
endef

LAYOUT_CHECK = CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECKS_DIR)/$(1) timeout $(CHECK_TIMEOUT_S) $(PNR) checks/$(1).tcl

.PHONY: scan-shift xprop clock-insertion slvt-share rank-paths path-classes hold-cells spare-cells spare-cells-test spare-list \
    own-checks views

own-checks: xprop cosim macro-ports clock-gates commit-resets scan-shift slvt-share clock-insertion rank-paths hold-cells spare-cells spare-cells-test

# Scan shift through every chain of a stitched netlist
scan-shift:
	$(call run_check,scan_shift,SIM="$(SIM)" python3 checks/scan_shift --netlist $(SCAN_NETLIST) \
	    --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_shift --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/scan_shift.log)

# Control outputs known from reset on, in a four-state run of the RTL
xprop:
	$(call run_check,xprop,SIM="$(SIM)" python3 checks/xprop --design $(DESIGN_JSON) \
	    --out $(CHECKS_DIR)/xprop --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/xprop.log)

# Clock insertion at the slow corner, against 350 ps
clock-insertion:
	$(call run_check,clock_insertion,$(call LAYOUT_CHECK,clock_insertion),$(CHECKS_DIR)/clock_insertion.log)

# SLVT cells as a share of the standard cells, against 35%
slvt-share:
	$(call run_check,slvt_share,$(call LAYOUT_CHECK,slvt_share),$(CHECKS_DIR)/slvt_share.log)

# Hold cells by end, unit and cause, against release 4.1's target of 700.
# HOLD_CELLS_MARGIN replaces the flow's last hold margin (release 1.1: 5 ps).
HOLD_CELL_LIMIT ?= 700
hold-cells:
	$(call run_check,hold_cells,HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) $(if $(HOLD_CELLS_MARGIN),HOLD_CELLS_MARGIN=$(HOLD_CELLS_MARGIN)) $(call LAYOUT_CHECK,hold_cells),$(CHECKS_DIR)/hold_cells.log)

# Spare cells against their rules and the committed list, which spare-list
# writes from a release's final layout, marking the cells that SPARE_RELEASE
# uses. SPARE_USED_BY names the release whose marks the check applies: empty on
# release 1.2's layout, 1.3 on the ECO's.
SPARE_LIST := doc/spare_cells.csv
SPARE_USED_BY ?=
SPARE_RELEASE ?=
spare-cells:
	$(call run_check,spare_cells,SPARE_LIST=$(SPARE_LIST) SPARE_USED_BY=$(SPARE_USED_BY) \
	    $(call LAYOUT_CHECK,spare_cells),$(CHECKS_DIR)/spare_cells.log)

spare-list:
	$(call run_check,spare_list,SPARE_LIST=$(SPARE_LIST) SPARE_RELEASE=$(SPARE_RELEASE) SPARE_WRITE=1 \
	    $(call LAYOUT_CHECK,spare_cells),$(CHECKS_DIR)/spare_list.log)

# The spare-cell check's own test. It must fail a copy of the layout in which
# one group has lost its XOR2 gates to a rename. Copies with a spare flop and
# an AND2 of group 2_1 wired in are then judged against a list written from
# the first of them for release 1.3: that copy must pass, and the check must
# fail the AND2 with an input still tied, an OR2 wired in that the list does
# not mark, and the layout itself, which leaves the marked cells tied. Release
# 1.3's change leaves group 2_1 alone, so the test can run on either release.
SPARE_TEST_DIR := $(CHECKS_DIR)/spare_cells_test
SPARE_TEST_LIST := $(SPARE_TEST_DIR)/spare_cells.csv
SPARE_TEST_GROUP := 2_1
SPARE_TEST_MARKS := SPARE_LIST=$(SPARE_TEST_LIST) SPARE_USED_BY=1.3

# Case, layout, settings, what the layout holds, and the line the check must
# fail with
define spare_fault
@if $(MAKE) --no-print-directory spare-cells CHECK_DB=$(2) CHECKS_DIR=$(SPARE_TEST_DIR)/$(1) $(3) \
        > $(SPARE_TEST_DIR)/$(1).log 2>&1; then \
    echo "FAIL spare_cells_test: the check passed $(4)"; exit 1; \
elif grep -q '$(5)' $(SPARE_TEST_DIR)/$(1).log; then \
    echo "PASS spare_cells_test: the check fails $(4)"; \
else \
    echo "FAIL spare_cells_test: the check failed $(4) for another reason, see $(SPARE_TEST_DIR)/$(1).log"; exit 1; \
fi
endef

spare-cells-test:
	@mkdir -p $(SPARE_TEST_DIR)
	@sed 's/spare_3_2_xor2/renamed_3_2_xor2/g' $(CHECK_DB) > $(SPARE_TEST_DIR)/lampasas_vcc.def
	@grep -q renamed_3_2_xor2 $(SPARE_TEST_DIR)/lampasas_vcc.def || { echo "FAIL spare_cells_test: no spare_3_2_xor2 cells in $(CHECK_DB)"; exit 1; }
	$(call spare_fault,no_xor2,$(SPARE_TEST_DIR)/lampasas_vcc.def,,a group without its XOR2 gates,^FAIL spare_contents: 3_2 has 0 XOR2)
	@CHECK_DB=$(CHECK_DB) SPARE_TEST_DIR=$(SPARE_TEST_DIR) SPARE_TEST_GROUP=$(SPARE_TEST_GROUP) \
	    timeout $(CHECK_TIMEOUT_S) $(PNR) checks/spare_cells_test.tcl > $(SPARE_TEST_DIR)/copies.log 2>&1 \
	    || { echo "FAIL spare_cells_test: cannot wire spare cells in, see $(SPARE_TEST_DIR)/copies.log"; exit 1; }
	@$(MAKE) --no-print-directory spare-list CHECK_DB=$(SPARE_TEST_DIR)/wired.odb CHECKS_DIR=$(SPARE_TEST_DIR)/list \
	        SPARE_LIST=$(SPARE_TEST_LIST) SPARE_RELEASE=1.3 > $(SPARE_TEST_DIR)/list.log 2>&1 \
	    || { echo "FAIL spare_cells_test: the check failed the wired copy as it wrote the list, see $(SPARE_TEST_DIR)/list.log"; exit 1; }
	@grep -q '^spare_$(SPARE_TEST_GROUP)_dff0,.*,1\.3$$' $(SPARE_TEST_LIST) \
	    && grep -q '^spare_$(SPARE_TEST_GROUP)_and2,.*,1\.3$$' $(SPARE_TEST_LIST) \
	    || { echo "FAIL spare_cells_test: $(SPARE_TEST_LIST) does not mark the flop and the AND2 wired in"; exit 1; }
	@$(MAKE) --no-print-directory spare-cells CHECK_DB=$(SPARE_TEST_DIR)/wired.odb CHECKS_DIR=$(SPARE_TEST_DIR)/wired \
	        $(SPARE_TEST_MARKS) > $(SPARE_TEST_DIR)/wired.log 2>&1 \
	    && echo "PASS spare_cells_test: the check passes a flop and an AND2 wired in as the list marks them" \
	    || { echo "FAIL spare_cells_test: the check failed the wired copy, see $(SPARE_TEST_DIR)/wired.log"; exit 1; }
	$(call spare_fault,tied_input,$(SPARE_TEST_DIR)/tied_input.odb,$(SPARE_TEST_MARKS),a marked AND2 with an input still tied,^FAIL spare_used: .*spare_$(SPARE_TEST_GROUP)_and2/B is still tied)
	$(call spare_fault,unmarked,$(SPARE_TEST_DIR)/unmarked.odb,$(SPARE_TEST_MARKS),an OR2 wired in that the list does not mark,^FAIL spare_used: .*spare_$(SPARE_TEST_GROUP)_or2 is wired in but not marked used by 1.3)
	$(call spare_fault,left_tied,$(CHECK_DB),$(SPARE_TEST_MARKS),marked cells that the layout leaves tied,^FAIL spare_used: .*spare_$(SPARE_TEST_GROUP)_and2 is marked used by 1.3 but left tied)

# Port timing of the built models against an earlier release's, for the
# integration notes
COMPARE_REFERENCE ?= views/4.0
.PHONY: compare-views
compare-views: $(addprefix $(VIEWS_DIR)/lampasas_vcc,_func_SS.lib _func_FF.lib)
	@mkdir -p $(REPORTS_DIR)
	for corner in SS FF; do \
	    python3 checks/compare_views.py --old $(COMPARE_REFERENCE)/lampasas_vcc_$$corner.lib \
	        --new $(VIEWS_DIR)/lampasas_vcc_func_$$corner.lib > $(REPORTS_DIR)/compare_views_$$corner.txt || exit 1; \
	done
	@grep -E '^(port|m_axis|s_axis|clk )' $(REPORTS_DIR)/compare_views_SS.txt

# The model's clock-to-prdata arcs against the block's own register paths,
# timed in the timer that wrote the views and in the trial's
PROBE_DIR ?= build/prdata_probe
PROBE_RUN = mkdir -p $(PROBE_DIR) && VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) PROBE_DIR=$(PROBE_DIR) \
    PROBE_STEP=$(1) PROBE_TIMER=$(2) timeout $(CHECK_TIMEOUT_S) $(3) checks/prdata_probe.tcl \
    > $(PROBE_DIR)/$(1)_$(2).log 2>&1 || { grep '^FAIL' $(PROBE_DIR)/$(1)_$(2).log || tail -5 $(PROBE_DIR)/$(1)_$(2).log; \
    echo "FAIL prdata_probe: the $(1) step in the $(2) timer stopped, see $(PROBE_DIR)/$(1)_$(2).log"; exit 1; }

.PHONY: prdata-probe
prdata-probe: $(addprefix $(VIEWS_DIR)/lampasas_vcc,.lef _func_SS.lib _SS.spef _func.sdc)
	@$(call PROBE_RUN,block,views,$(PNR))
	@$(call PROBE_RUN,block,trial,$(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit)
	@$(call PROBE_RUN,model,trial,$(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit)
	@grep -E '^(Cases|RESULT)' $(PROBE_DIR)/probe.txt

# Setup slack at SS by path class, every clk endpoint's worst path, a study
# report for the run records
path-classes:
	@mkdir -p $(REPORTS_DIR)
	$(call run_check,path_classes,PATH_CLASS_REPORT=$(REPORTS_DIR)/path_classes.rpt $(call LAYOUT_CHECK,path_classes),$(CHECKS_DIR)/path_classes.log)

# Power of a sign-off run by unit and kind, from its instance powers and
# activity, for the run records
POWER_RUN ?= build/signoff/lampasas_vcc_1k
.PHONY: power-table
power-table:
	@mkdir -p $(REPORTS_DIR)
	$(call run_check,power_table,python3 checks/power_table.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --netlist $(FINAL_DIR)/lampasas_vcc.v \
	    --tsv $(REPORTS_DIR)/power_table.tsv --rst $(REPORTS_DIR)/power_table.rst,$(CHECKS_DIR)/power_table.log)

# Working tree's RTL beside release 4.0's, every output port on every cycle of
# both clocks
COSIM_FAULTS := number_reset count_reset drop_reset select_reset total_reset status_reset origin_reset \
    stage_1_narrow stage_2_narrow peak_window_narrow rank_stage_1_narrow operands_narrow history_read_narrow

.PHONY: cosim cosim-fault-test cosim-reference clock-gates clock-gates-test midframe
cosim:
	$(call run_check,cosim,SIM="$(SIM)" python3 checks/cosim --design $(DESIGN_JSON) \
	    --out $(CHECKS_DIR)/cosim --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/cosim.log)

# The co-simulation's own test: each fault, made in a copy of the RTL, must
# show at a port
cosim-fault-test:
	$(call run_check,cosim_fault_test,SIM="$(SIM)" python3 checks/cosim --design $(DESIGN_JSON) \
	    --out $(CHECKS_DIR)/cosim_fault_test --timeout $(CHECK_TIMEOUT_S) $(addprefix --fault ,$(COSIM_FAULTS)), \
	    $(CHECKS_DIR)/cosim_fault_test.log)

# The renamed copy of release 4.0, with release 4.2's fixes, and of the macro
# models it was run with, which the co-simulation compiles beside rtl/ and the
# bench's models
cosim-reference:
	python3 checks/cosim_reference/reference.py --out checks/cosim_reference/release_4_0

# Read ports of the bench's macro models against the kit's definition.
# SIM_TWO_STATE, a simulator command that runs the testbench's instances
# u_ram and u_regfile in two states, adds a run that must see a changed word
# where four states see X.
SIM_TWO_STATE ?=
.PHONY: macro-ports macro-ports-test
macro-ports:
	$(call run_check,macro_ports,SIM="$(SIM)" SIM_TWO_STATE="$(SIM_TWO_STATE)" python3 checks/macro_ports \
	    --out $(CHECKS_DIR)/macro_ports --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/macro_ports.log)

# The read-port test's own test: release 4.0's holding models, from the
# co-simulation's reference copy, must fail it on the write and idle edges and
# pass it on the rest
macro-ports-test:
	$(call run_check,macro_ports_test,SIM="$(SIM)" SIM_TWO_STATE="$(SIM_TWO_STATE)" python3 checks/macro_ports --old \
	    --out $(CHECKS_DIR)/macro_ports_test --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/macro_ports_test.log)

# Clock gates of the RTL against the test rule: scan_en on every test enable,
# and a reset term wherever the gated group has a synchronous reset.
# CLOCK_GATES_RTL points the check at a copy of rtl/.
CLOCK_GATES_RTL ?=
clock-gates:
	$(call run_check,clock_gates,python3 checks/clock_gates --design $(DESIGN_JSON) \
	    $(if $(CLOCK_GATES_RTL),--rtl-dir $(CLOCK_GATES_RTL)) --threads $(TOOL_THREADS) \
	    --out $(CHECKS_DIR)/clock_gates --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/clock_gates.log)

# The clock-gate check's own test. Copies of the RTL with the reset term of
# the correlator's template gate dropped, the status snapshot gate's test
# enable tied low, and the APB status gate's reset term turned into && rst_n
# must each fail their gate.
clock-gates-test:
	$(call run_check,clock_gates_test,python3 checks/clock_gates --design $(DESIGN_JSON) --self-test \
	    --threads $(TOOL_THREADS) --out $(CHECKS_DIR)/clock_gates_test --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/clock_gates_test.log)

# Commit handshake across a core reset and an APB reset at every offset, at
# four pclk phases. COMMIT_RESETS_RTL points the check at a copy of rtl/.
COMMIT_RESETS_RTL ?=
.PHONY: commit-resets
commit-resets:
	$(call run_check,commit_resets,SIM="$(SIM)" python3 checks/commit_resets --design $(DESIGN_JSON) \
	    $(if $(COMMIT_RESETS_RTL),--rtl-dir $(COMMIT_RESETS_RTL)) --out $(CHECKS_DIR)/commit_resets \
	    --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/commit_resets.log)

# A stream that stops in mid-frame (tests/midframe): the RTL and the model must
# both give the record beats that the interface makes due, and the bench must
# pass the case
midframe:
	$(call run_check,midframe,SIM="$(SIM)" python3 checks/midframe --design $(DESIGN_JSON) \
	    --out $(CHECKS_DIR)/midframe --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/midframe.log)

# clk's insertion after the tree against the routed, extracted wires, stage by
# stage. The estimate is replayed in the layout tool, whose estimator the
# clock tree stage used.
TRACE_TOOL ?= $(PNR)
TRACE_ESTIMATE ?= $(CTS_DIR)/lampasas_vcc.odb
.PHONY: insertion-trace drop-trace
insertion-trace:
	$(call run_check,insertion_trace,TRACE_TOOL="$(TRACE_TOOL)" python3 checks/insertion_trace.py \
	    --estimate $(TRACE_ESTIMATE) --routed $(FINAL_DIR)/lampasas_vcc.def --spef $(FINAL_DIR)/lampasas_vcc.final.spef \
	    --out $(CHECKS_DIR)/insertion_trace --timeout $(CHECK_TIMEOUT_S),$(CHECKS_DIR)/insertion_trace.log)

# The sign-off's static drop traced to each macro node and compared with an
# earlier release's sign-off run
DROP_RUN ?= build/signoff/lampasas_vcc_1k
DROP_REFERENCE ?=
DROP_LIMITS ?= signoff/lampasas_vcc_1k.limits.toml
drop-trace:
	$(call run_check,drop_trace,timeout $(CHECK_TIMEOUT_S) python3 checks/drop_trace.py --run $(DROP_RUN) \
	    $(if $(DROP_REFERENCE),--reference $(DROP_REFERENCE)) --limits $(DROP_LIMITS),$(CHECKS_DIR)/drop_trace.log)

# Worst setup paths through the rank units, a report for the repository
rank-paths:
	@mkdir -p $(REPORTS_DIR)
	$(call run_check,rank_paths,RANK_REPORT=$(REPORTS_DIR)/rank_paths.rpt $(call LAYOUT_CHECK,rank_paths),$(CHECKS_DIR)/rank_paths.log)

# Hand-off views of the final layout
#
# GDS (the flow's own, in which the SRAM macros are their abstracts, as the kit
# has no layout for them), LEF abstract, netlist with scan, parasitics of each
# corner, the SDC of each mode as signed off, and a timing model for each mode
# and corner. Each model is written in a session of its own, with only that
# corner's libraries and parasitics, from the mode's constraints without their
# port drivers (flow/view_constraints.tcl).
VIEWS_DB ?= build/final/lampasas_vcc.def
VIEWS_GDS ?= build/final/lampasas_vcc.gds
VIEWS_ALLOW_PLACED ?= 0
VIEW_HOOKS ?= tools/view_hooks.tcl
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
view_models = $(foreach mode,$(1),$(foreach corner,$(VIEW_CORNERS),lampasas_vcc_$(mode)_$(corner).lib))
VIEW_MODELS := $(call view_models,$(VIEW_MODES))
VIEW_INPUTS := $(VIEWS_DB) flow/views.tcl flow/view_constraints.tcl flow/settings.tcl $(VIEW_HOOKS) $(wildcard constraints/*)
VIEW_RUN = mkdir -p $(VIEWS_DIR) && VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEW_STEP=$(1) VIEW_HOOKS=$(VIEW_HOOKS) \
    VIEWS_ALLOW_PLACED=$(VIEWS_ALLOW_PLACED) $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
    || { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $(2); exit 1; }

.PHONY: views-commit integration-trial

views: $(addprefix $(VIEWS_DIR)/,lampasas_vcc.gds lampasas_vcc.lef lampasas_vcc.v $(VIEW_MODELS)) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lampasas_vcc_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lampasas_vcc_$(mode).sdc)

$(VIEWS_DIR)/lampasas_vcc.lef $(VIEWS_DIR)/lampasas_vcc.v &: $(VIEW_INPUTS)
	$(call VIEW_RUN,abstract,$(addprefix $(VIEWS_DIR)/lampasas_vcc,.lef .v))
	@tail -1 $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/lampasas_vcc_%.spef: $(VIEW_INPUTS)
	$(call VIEW_RUN,$*,$@)
	@tail -1 $(VIEWS_DIR)/$*.log

$(VIEWS_DIR)/lampasas_vcc_%_SS.lib: $(VIEWS_DIR)/lampasas_vcc_SS.spef $(VIEW_INPUTS)
	$(call VIEW_RUN,$*_SS,$@)
	@tail -1 $(VIEWS_DIR)/$*_SS.log

$(VIEWS_DIR)/lampasas_vcc_%_FF.lib: $(VIEWS_DIR)/lampasas_vcc_FF.spef $(VIEW_INPUTS)
	$(call VIEW_RUN,$*_FF,$@)
	@tail -1 $(VIEWS_DIR)/$*_FF.log

# The constraints as written out, with each port budget's reference register
# chosen on the slow corner's parasitics
$(VIEWS_DIR)/lampasas_vcc_%.sdc: $(VIEWS_DIR)/lampasas_vcc_SS.spef $(VIEW_INPUTS)
	$(call VIEW_RUN,$*,$@)
	@tail -1 $(VIEWS_DIR)/$*.log

$(VIEWS_DIR)/lampasas_vcc.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Committed views of release 4.2: the LEF, the four timing models and the scan
# chains, copied as built. Those of releases 1.0 (views/) and 1.1 to 4.1
# (views/1.1/ to views/4.1/) stay as released. make views puts the line that
# names the target and the layout at the top of each, so that the sign-off
# command's check of [[rebuilt]] views finds them equal.
COMMITTED_VIEWS := lampasas_vcc.lef $(VIEW_MODELS)

views-commit: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(CTS_DIR)/lampasas_vcc.scan_chains
	mkdir -p views/4.2
	cp $^ views/4.2/

# The views as a chip would use them: the timing models of each mode in a top
# of their own against the block's own timing in OpenROAD, and the LEF against
# the DEF
TRIAL_DIR ?= $(CHECKS_DIR)/integration_trial
TRIAL_MODES ?= $(VIEW_MODES)
TRIAL = OPENROAD="$(OPENROAD) -threads $(TOOL_THREADS)" python3 checks/integration_trial $(1) --views $(VIEWS_DIR) \
    --layout $(VIEWS_DB) --out $(TRIAL_DIR) --timeout $(CHECK_TIMEOUT_S) $(2)

.PHONY: integration-timing integration-abstract
integration-trial: integration-timing integration-abstract

integration-timing: $(addprefix $(VIEWS_DIR)/,lampasas_vcc.lef $(call view_models,$(TRIAL_MODES))) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lampasas_vcc_$(corner).spef) \
    $(foreach mode,$(TRIAL_MODES),$(VIEWS_DIR)/lampasas_vcc_$(mode).sdc)
	$(call run_check,integration_trial_timing,$(call TRIAL,timing,--modes $(TRIAL_MODES)),$(TRIAL_DIR)/timing.log)

integration-abstract: $(VIEWS_DIR)/lampasas_vcc.lef
	$(call run_check,integration_trial_abstract,$(call TRIAL,abstract),$(TRIAL_DIR)/abstract.log)
