# Release 1.1: the release 1.0 sources patched in a copy under build/, and the
# functional ECO on release 1.0's routed database

V11_DIR := build/v1_1
V11_PATCHES := $(sort $(wildcard eco/patches/*.patch))
V11_CONFIG := signoff/lampasas_vcc_eco.toml
V11_STAMPS := $(V11_DIR)/stamps

# Patched copy. The synthesis of the copy runs in a make of its own, with its
# own stamps, which leaves the copy alone.
ifndef V11_SUBMAKE
$(eval $(call content_stamp,v1_1_copy,eco/make_copy.py $(V11_PATCHES) design.json \
    $(shell find rtl tb model -type f | sort)))
$(V11_DIR)/design.json: $(STAMP_DIR)/v1_1_copy.sha256
	python3 eco/make_copy.py --out $(V11_DIR) $(V11_PATCHES)

$(V11_DIR)/tests/cases/.made: $(STAMP_DIR)/v1_1_copy.sha256 $(V11_DIR)/design.json
	rm -rf $(V11_DIR)/tests/cases
	$(PYTHON) $(V11_DIR)/model/make_cases.py --out $(V11_DIR)/tests/cases
	touch $@
endif

.PHONY: v1_1-copy v1_1-model-test v1_1-cases v1_1-bench v1_1-function
v1_1-copy: $(V11_DIR)/design.json

v1_1-model-test: $(V11_DIR)/design.json
	$(PYTHON) $(V11_DIR)/model/test_model.py

v1_1-cases: $(V11_DIR)/tests/cases/.made

# Sign-off checks of the patched sources
v1_1-bench: v1_1-cases
	signoff run $(V11_CONFIG) --only lock,design,bench -j 4 --out $(V11_DIR)/signoff_bench

v1_1-function: v1_1-cases
	signoff run $(V11_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(V11_DIR)/signoff_function

# Synthesis of the patched RTL, the reference for the ECO's equivalence
V11_MAKE = $(MAKE) V11_SUBMAKE=1 DESIGN_JSON=$(V11_DIR)/design.json SYNTH_DIR=$(V11_DIR)/synth \
    STAMP_DIR=$(V11_STAMPS) EQUIV_DIR=$(V11_DIR)/equiv
V11_SYNTH := $(V11_DIR)/synth/lampasas_vcc.v

.PHONY: v1_1-synth
v1_1-synth: $(V11_DIR)/design.json
	$(V11_MAKE) synth

# ECO layout stage on release 1.0's final database
V11_ROUTE := $(V11_DIR)/route
$(eval $(call content_stamp,v1_1_route,$(FINAL_DIR)/lampasas_vcc.odb $(CTS_DIR)/lampasas_vcc.scan_chains \
    eco/frame_drops.tcl eco/eco_steps.tcl $(STAGE_SCRIPTS)))
$(V11_ROUTE)/lampasas_vcc.odb: $(STAMP_DIR)/v1_1_route.sha256
	mkdir -p $(V11_ROUTE)
	$(call FLOW_RUN,eco/frame_drops.tcl,$(V11_ROUTE)/eco.log)
	@grep -E '^(ECO|$(subst ',,$(STAGE_SUMMARY)))' $(V11_ROUTE)/eco.log

V11_FINAL := $(V11_DIR)/final
$(eval $(call content_stamp,v1_1_final,$(V11_ROUTE)/lampasas_vcc.odb $(V11_ROUTE)/lampasas_vcc.scan_chains \
    eco/frame_drops_final.tcl eco/eco_steps.tcl \
    $(STAGE_SCRIPTS)))
$(V11_FINAL)/lampasas_vcc.odb $(V11_FINAL)/lampasas_vcc.def $(V11_FINAL)/lampasas_vcc.v &: $(STAMP_DIR)/v1_1_final.sha256
	mkdir -p $(V11_FINAL)
	$(call FLOW_RUN,eco/frame_drops_final.tcl,$(V11_FINAL)/final.log)
	@grep -E '^(ECO|Routed ECO|$(subst ',,$(STAGE_SUMMARY)))' $(V11_FINAL)/final.log

$(eval $(call content_stamp,v1_1_gds,$(V11_FINAL)/lampasas_vcc.def flow/gds.py flow/settings.tcl))
$(V11_FINAL)/lampasas_vcc.gds: $(STAMP_DIR)/v1_1_gds.sha256
	$(GDS_PYTHON) flow/gds.py --def $(V11_FINAL)/lampasas_vcc.def --out $@ || { rm -f $@; exit 1; }

$(V11_FINAL)/lampasas_vcc.png: $(V11_FINAL)/lampasas_vcc.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTING=1 \
	    $(OPENROAD) -exit flow/picture.tcl > $(V11_FINAL)/picture.log 2>&1 \
	    || { tail -20 $(V11_FINAL)/picture.log; exit 1; }

.PHONY: v1_1-route v1_1-final v1_1-gds
v1_1-route: $(V11_ROUTE)/lampasas_vcc.odb
v1_1-final: $(V11_FINAL)/lampasas_vcc.odb
v1_1-gds: $(V11_FINAL)/lampasas_vcc.gds

# Views of release 1.1, and its LEF against release 1.0's below the line that
# names the layout
V11_VIEWS := $(V11_DIR)/views
V11_VIEWS_MAKE = $(MAKE) VIEWS_DIR=$(V11_VIEWS) VIEWS_DB=$(V11_FINAL)/lampasas_vcc.def \
    VIEWS_GDS=$(V11_FINAL)/lampasas_vcc.gds

.PHONY: v1_1-views v1_1-views-commit v1_1-lef-check
v1_1-views: $(V11_FINAL)/lampasas_vcc.gds
	$(V11_VIEWS_MAKE) views

v1_1-views-commit: v1_1-views
	mkdir -p views/1.1
	cp $(addprefix $(V11_VIEWS)/,$(COMMITTED_VIEWS)) views/1.1/

v1_1-lef-check:
	@cmp <(tail -n +2 views/lampasas_vcc.lef) <(tail -n +2 $(V11_VIEWS)/lampasas_vcc.lef) \
	    && echo "PASS v1_1_lef: release 1.1's LEF equals release 1.0's below its first line" \
	    || { echo "FAIL v1_1_lef: $(V11_VIEWS)/lampasas_vcc.lef differs from views/lampasas_vcc.lef"; exit 1; }

# The project's own checks on the ECO layout
V11_CHECKS = CHECK_DB=$(V11_FINAL)/lampasas_vcc.def SCAN_NETLIST=$(V11_FINAL)/lampasas_vcc.v \
    SCAN_CHAINS=$(V11_FINAL)/lampasas_vcc.scan_chains CHECKS_DIR=$(V11_DIR)/checks REPORTS_DIR=$(V11_DIR)/reports

.PHONY: v1_1-own-checks v1_1-equiv-layout
v1_1-own-checks: $(V11_FINAL)/lampasas_vcc.v
	status=0; \
	$(V11_MAKE) -k own-checks $(V11_CHECKS) || status=1; \
	PLACED_DEF=$(V11_FINAL)/lampasas_vcc.def $(MAKE) floorplan-check || status=1; \
	$(MAKE) v1_1-lef-check || status=1; \
	$(MAKE) v1_1-equiv-layout || status=1; \
	exit $$status

v1_1-equiv-layout: $(V11_FINAL)/lampasas_vcc.v
	$(V11_MAKE) equiv-layout LAYOUT_NETLIST=$(V11_FINAL)/lampasas_vcc.v

.PHONY: v1_1-picture v1_1-signoff-run
v1_1-picture: $(V11_FINAL)/lampasas_vcc.png

# SIGNOFF_FLAGS as for release 1.0
v1_1-signoff-run: v1_1-cases v1_1-synth
	signoff run $(V11_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The run record's pictures: the block and the FIFO's corner, with the added
# cells highlighted
.PHONY: v1_1-record-pictures
v1_1-record-pictures: $(V11_FINAL)/lampasas_vcc.def eco/eco_picture.tcl
	mkdir -p $(V11_DIR)/pictures
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DIR=$(V11_DIR)/pictures $(OPENROAD) -exit eco/eco_picture.tcl \
	    > $(V11_DIR)/pictures/picture.log 2>&1 || { tail -20 $(V11_DIR)/pictures/picture.log; exit 1; }
	cp $(V11_DIR)/pictures/lampasas_vcc_eco.png runs/05_eco.png
	cp $(V11_DIR)/pictures/lampasas_vcc_eco_detail.png runs/05_eco_detail.png
