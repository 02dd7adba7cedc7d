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

.PHONY: scan-shift xprop clock-insertion slvt-share rank-paths own-checks views

own-checks: xprop scan-shift slvt-share clock-insertion rank-paths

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

# Worst setup paths through the rank units, a report for the repository
rank-paths:
	$(call run_check,rank_paths,RANK_REPORT=$(REPORTS_DIR)/rank_paths.rpt $(call LAYOUT_CHECK,rank_paths),$(CHECKS_DIR)/rank_paths.log)

# Hand-off views of the final layout
#
# GDS (the flow's own, in which the SRAM macros are their abstracts, as the kit
# has no layout for them), LEF abstract, netlist with scan, SS and FF timing
# models and parasitics, and the SDC of each mode. Each corner's Liberty model
# is written in a session of its own, with only that corner's libraries
# loaded, from the functional constraints without their port drivers.
VIEWS_DB ?= build/final/lampasas_vcc.def
VIEWS_GDS ?= build/final/lampasas_vcc.gds
VIEWS_ALLOW_PLACED ?= 0
VIEW_MODES := func shift
VIEW_INPUTS := $(VIEWS_DB) flow/views.tcl flow/settings.tcl $(wildcard constraints/*)
VIEW_RUN = mkdir -p $(VIEWS_DIR) && VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEW_STEP=$(1) \
    VIEWS_ALLOW_PLACED=$(VIEWS_ALLOW_PLACED) $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
    || { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $(2); exit 1; }

.PHONY: views-commit integration-trial

views: $(addprefix $(VIEWS_DIR)/lampasas_vcc,.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lampasas_vcc_$(mode).sdc)

$(VIEWS_DIR)/lampasas_vcc.lef $(VIEWS_DIR)/lampasas_vcc.v &: $(VIEW_INPUTS)
	$(call VIEW_RUN,abstract,$(addprefix $(VIEWS_DIR)/lampasas_vcc,.lef .v))
	@tail -1 $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/lampasas_vcc_%.lib $(VIEWS_DIR)/lampasas_vcc_%.spef: $(VIEW_INPUTS)
	$(call VIEW_RUN,$*,$(addprefix $(VIEWS_DIR)/lampasas_vcc_$*,.lib .spef))
	@tail -1 $(VIEWS_DIR)/$*.log

# The constraints as written out, with each port budget's reference register
# chosen on the slow corner's parasitics
$(VIEWS_DIR)/lampasas_vcc_%.sdc: $(VIEWS_DIR)/lampasas_vcc_SS.spef $(VIEW_INPUTS)
	$(call VIEW_RUN,$*,$@)
	@tail -1 $(VIEWS_DIR)/$*.log

$(VIEWS_DIR)/lampasas_vcc.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Committed views: the LEF and both timing models, copied as built. make views
# puts the line that names the target and the layout at the top of each, so
# that the sign-off command's check of [[rebuilt]] views finds them equal.
COMMITTED_VIEWS := $(addprefix lampasas_vcc,.lef _SS.lib _FF.lib)

views-commit: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p views
	cp $^ views/

# The views as a chip would use them: the timing models in a top of their own
# against the block's own timing in OpenROAD, and the LEF against the DEF
TRIAL_DIR ?= $(CHECKS_DIR)/integration_trial
TRIAL = OPENROAD="$(OPENROAD) -threads $(TOOL_THREADS)" python3 checks/integration_trial $(1) --views $(VIEWS_DIR) \
    --layout $(VIEWS_DB) --out $(TRIAL_DIR) --timeout $(CHECK_TIMEOUT_S)

.PHONY: integration-timing integration-abstract
integration-trial: integration-timing integration-abstract

integration-timing: $(addprefix $(VIEWS_DIR)/lampasas_vcc,.lef _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc)
	$(call run_check,integration_trial_timing,$(call TRIAL,timing),$(TRIAL_DIR)/timing.log)

integration-abstract: $(VIEWS_DIR)/lampasas_vcc.lef
	$(call run_check,integration_trial_abstract,$(call TRIAL,abstract),$(TRIAL_DIR)/abstract.log)
