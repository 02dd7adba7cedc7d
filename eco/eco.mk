# Release 1.3: the release 1.2 sources patched in a copy under build/, and the
# metal-only ECO on release 1.2's routed database

V13_DIR := build/v1_3
V13_PATCHES := $(sort $(wildcard eco/patches/*.patch))
V13_CONFIG := signoff/lampasas_vcc_eco.toml
V13_STAMPS := $(V13_DIR)/stamps

# Patched copy, made only by the top make
ifndef V13_SUBMAKE
$(eval $(call content_stamp,v1_3_copy,eco/make_copy.py $(V13_PATCHES) design.json \
    $(shell find rtl tb model -type f | sort)))
$(V13_DIR)/design.json: $(STAMP_DIR)/v1_3_copy.sha256
	python3 eco/make_copy.py --out $(V13_DIR) $(V13_PATCHES)

$(V13_DIR)/tests/cases/.made: $(STAMP_DIR)/v1_3_copy.sha256 $(V13_DIR)/design.json
	rm -rf $(V13_DIR)/tests/cases
	$(PYTHON) $(V13_DIR)/model/make_cases.py --out $(V13_DIR)/tests/cases > /dev/null
	touch $@
endif

.PHONY: v1_3-copy v1_3-model-test v1_3-cases v1_3-bench v1_3-function
v1_3-copy: $(V13_DIR)/design.json

v1_3-model-test: $(V13_DIR)/design.json
	$(PYTHON) $(V13_DIR)/model/test_model.py

v1_3-cases: $(V13_DIR)/tests/cases/.made

# Sign-off checks of the patched sources
v1_3-bench: v1_3-cases
	signoff run $(V13_CONFIG) --only lock,design,bench -j 4 --out $(V13_DIR)/signoff_bench

v1_3-function: v1_3-cases
	signoff run $(V13_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(V13_DIR)/signoff_function

# Synthesis of the patched RTL, the reference for the ECO's equivalence
V13_MAKE = $(MAKE) V13_SUBMAKE=1 DESIGN_JSON=$(V13_DIR)/design.json SYNTH_DIR=$(V13_DIR)/synth \
    STAMP_DIR=$(V13_STAMPS) EQUIV_DIR=$(V13_DIR)/equiv
V13_SYNTH := $(V13_DIR)/synth/lampasas_vcc.v

.PHONY: v1_3-synth
v1_3-synth: $(V13_DIR)/design.json
	$(V13_MAKE) synth

# The layout rules exist only in the top make: a sub-make with its own stamps
# would otherwise rebuild the release 1.2 flow from the patched netlist
ifndef V13_SUBMAKE
# ECO stage on release 1.2's routed database: spare cells wired in, changed
# nets routed again
V13_ROUTE := $(V13_DIR)/route
$(eval $(call content_stamp,v1_3_route,$(FINAL_DIR)/lampasas_vcc.odb $(CTS_DIR)/lampasas_vcc.scan_chains \
    doc/spare_cells.csv eco/zero_sites.tcl eco/eco_steps.tcl $(STAGE_SCRIPTS)))
$(V13_ROUTE)/lampasas_vcc.odb: $(STAMP_DIR)/v1_3_route.sha256
	mkdir -p $(V13_ROUTE)
	$(call FLOW_RUN,eco/zero_sites.tcl,$(V13_ROUTE)/eco.log)
	@grep -E '^(ECO|$(subst ',,$(STAGE_SUMMARY)))' $(V13_ROUTE)/eco.log

.PHONY: v1_3-route
v1_3-route: $(V13_ROUTE)/lampasas_vcc.odb

V13_FINAL := $(V13_DIR)/final
$(eval $(call content_stamp,v1_3_final,$(V13_ROUTE)/lampasas_vcc.odb $(V13_ROUTE)/lampasas_vcc.eco_cells \
    eco/zero_sites_final.tcl eco/eco_steps.tcl $(STAGE_SCRIPTS)))
$(V13_FINAL)/lampasas_vcc.odb $(V13_FINAL)/lampasas_vcc.def $(V13_FINAL)/lampasas_vcc.v &: $(STAMP_DIR)/v1_3_final.sha256
	mkdir -p $(V13_FINAL)
	$(call FLOW_RUN,eco/zero_sites_final.tcl,$(V13_FINAL)/final.log)
	@grep -E '^(ECO|Routed ECO|$(subst ',,$(STAGE_SUMMARY)))' $(V13_FINAL)/final.log

$(eval $(call content_stamp,v1_3_gds,$(V13_FINAL)/lampasas_vcc.def flow/gds.py flow/settings.tcl))
$(V13_FINAL)/lampasas_vcc.gds: $(STAMP_DIR)/v1_3_gds.sha256
	$(GDS_PYTHON) flow/gds.py --def $(V13_FINAL)/lampasas_vcc.def --out $@ || { rm -f $@; exit 1; }

.PHONY: v1_3-final v1_3-gds
v1_3-final: $(V13_FINAL)/lampasas_vcc.odb
v1_3-gds: $(V13_FINAL)/lampasas_vcc.gds
endif

# Views of release 1.3, and its LEF against release 1.2's below the line that
# names the layout
V13_VIEWS := $(V13_DIR)/views
V13_VIEWS_MAKE = $(MAKE) VIEWS_DIR=$(V13_VIEWS) VIEWS_DB=$(V13_FINAL)/lampasas_vcc.def \
    VIEWS_GDS=$(V13_FINAL)/lampasas_vcc.gds

.PHONY: v1_3-views v1_3-views-commit v1_3-lef-check v1_3-compare-views
v1_3-views: $(V13_FINAL)/lampasas_vcc.gds
	$(V13_VIEWS_MAKE) views

v1_3-views-commit: v1_3-views
	mkdir -p views/1.3
	cp $(addprefix $(V13_VIEWS)/,$(COMMITTED_VIEWS)) views/1.3/

v1_3-lef-check:
	@cmp <(tail -n +2 views/1.2/lampasas_vcc.lef) <(tail -n +2 $(V13_VIEWS)/lampasas_vcc.lef) \
	    && echo "PASS v1_3_lef: release 1.3's LEF equals release 1.2's below its first line" \
	    || { echo "FAIL v1_3_lef: $(V13_VIEWS)/lampasas_vcc.lef differs from views/1.2/lampasas_vcc.lef"; exit 1; }

# Port timing of release 1.3's models against release 1.2's
v1_3-compare-views: v1_3-views
	$(V13_VIEWS_MAKE) compare-views REPORTS_DIR=$(V13_DIR)/reports COMPARE_REFERENCE=views/1.2

# The project's own checks on the ECO layout
V13_CHECKS = CHECK_DB=$(V13_FINAL)/lampasas_vcc.def SCAN_NETLIST=$(V13_FINAL)/lampasas_vcc.v \
    SCAN_CHAINS=$(V13_FINAL)/lampasas_vcc.scan_chains CHECKS_DIR=$(V13_DIR)/checks REPORTS_DIR=$(V13_DIR)/reports \
    VIEWS_DIR=$(V13_VIEWS) SPARE_USED_BY=1.3

.PHONY: v1_3-own-checks v1_3-equiv-layout v1_3-spare-list
v1_3-own-checks: $(V13_FINAL)/lampasas_vcc.v v1_3-views
	status=0; \
	$(V13_MAKE) -k own-checks $(V13_CHECKS) || status=1; \
	PLACED_DEF=$(V13_FINAL)/lampasas_vcc.def $(MAKE) floorplan-check || status=1; \
	$(MAKE) v1_3-lef-check || status=1; \
	$(MAKE) v1_3-equiv-layout || status=1; \
	exit $$status

v1_3-equiv-layout: $(V13_FINAL)/lampasas_vcc.v
	$(V13_MAKE) equiv-layout LAYOUT_NETLIST=$(V13_FINAL)/lampasas_vcc.v

# The committed spare list from the ECO layout, with the cells that 1.3 uses
v1_3-spare-list: $(V13_FINAL)/lampasas_vcc.def
	$(MAKE) spare-list CHECK_DB=$(V13_FINAL)/lampasas_vcc.def CHECKS_DIR=$(V13_DIR)/checks SPARE_RELEASE=1.3

# SIGNOFF_FLAGS as for release 1.2
.PHONY: v1_3-signoff-run
v1_3-signoff-run: v1_3-cases v1_3-synth
	signoff run $(V13_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Release 1.3's bench and its new cases (CHAINED_CASES) on the release 1.2 RTL,
# one case a run. Every run must fail, so each new case is seen to tell the
# two releases apart.
V13_ON_12 := build/v1_3_on_1_2

.PHONY: v1_3-cases-on-1_2
v1_3-cases-on-1_2: v1_3-cases
	rm -rf $(V13_ON_12)
	mkdir -p $(V13_ON_12)
	python3 -c 'import json, sys; sys.path.insert(0, "eco"); import make_copy; \
	    design = json.load(open("$(V13_DIR)/design.json")); \
	    design["files"] = [path.removeprefix("$(V13_DIR)/") for path in design["files"]]; \
	    design["bench"]["plusargs"] = ["+test=" + name for names in make_copy.CHAINED_CASES.values() for name in names]; \
	    json.dump(design, open("$(V13_ON_12)/design.json", "w"), indent=2)'
	printf '%s\n' 'include = "signoff/lampasas_vcc.limits.toml"' 'name = "lampasas_vcc-v1_3-on-1_2"' \
	    'design = "$(V13_ON_12)/design.json"' \
	    '[[macro]]' 'name = "fakeregfile_64x64"' 'model = ["tb/macros/fakeregfile_64x64.sv"]' \
	    '[[macro]]' 'name = "fakeram_256x128"' 'model = ["tb/macros/fakeram_256x128.sv"]' > $(V13_ON_12)/on_1_2.toml
	-signoff run $(V13_ON_12)/on_1_2.toml --only design,bench -j 4 --out $(V13_ON_12)/signoff_bench
	python3 -c 'import json, sys; report = json.load(open("$(V13_ON_12)/signoff_bench/report.json")); \
	    runs = [item for item in report["checks"]["bench"]["items"] if item["name"].startswith("run/")]; \
	    passed = [item["name"] for item in runs if item["status"] != "fail" or "files missing" in item["text"]]; \
	    print(f"{len(runs) - len(passed)} of {len(runs)} runs fail on release 1.2"); \
	    sys.exit(f"not failed on a beat or read: {passed}" if passed or not runs else 0)'

# The run record's pictures: the block with the spare cells marked, used and
# unused, and the rank units' corner with the new wires
.PHONY: v1_3-record-pictures
v1_3-record-pictures: $(V13_FINAL)/lampasas_vcc.def eco/eco_picture.tcl
	mkdir -p $(V13_DIR)/pictures
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DIR=$(V13_DIR)/pictures $(OPENROAD) -exit eco/eco_picture.tcl \
	    > $(V13_DIR)/pictures/picture.log 2>&1 || { tail -20 $(V13_DIR)/pictures/picture.log; exit 1; }
	cp $(V13_DIR)/pictures/lampasas_vcc_eco.png runs/08_eco.png
	cp $(V13_DIR)/pictures/lampasas_vcc_eco_detail.png runs/08_eco_detail.png
