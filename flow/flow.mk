# Layout stages, run from the project's root
#
# $(PNR) runs an OpenROAD script in the place-and-route tool (tools/tools.mk).
# Each stage starts from the database that the one before it saved.

FLOW_NETLIST ?= build/synth/lampasas_vcc.v
FLOW_SDC ?= constraints/lampasas_vcc_func.sdc
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
OPENROAD ?= openroad

FLOW_ENV = DESIGN_NETLIST=$(FLOW_NETLIST) DESIGN_SDC=$(FLOW_SDC) BUILD_DIR=build
FLOW_RUN = $(if $(PNR),,$(error PNR is not set: include tools/tools.mk ahead of flow/flow.mk)) \
    $(FLOW_ENV) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: floorplan place place-picture floorplan-check

floorplan: $(FLOORPLAN_DIR)/lampasas_vcc.odb
place: $(PLACE_DIR)/lampasas_vcc.odb
place-picture: $(PLACE_DIR)/lampasas_vcc.png

# Each stage depends on a content stamp of its inputs (tools/tools.mk).
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/pdn.tcl flow/settings.tcl $(FLOW_NETLIST) \
    $(FLOW_SDC) $(wildcard constraints/*.tcl)))
$(FLOORPLAN_DIR)/lampasas_vcc.odb: $(STAMP_DIR)/floorplan.sha256
	mkdir -p $(FLOORPLAN_DIR)
	$(call FLOW_RUN,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@grep -E '^Core |PSM-0040' $(FLOORPLAN_DIR)/floorplan.log

$(eval $(call content_stamp,place,$(FLOORPLAN_DIR)/lampasas_vcc.odb flow/place.tcl flow/scan_swap.tcl \
    flow/scan_stitch.tcl flow/netlist_edits.tcl flow/spare_cells.tcl flow/settings.tcl $(FLOW_SDC) $(wildcard constraints/*.tcl)))
$(PLACE_DIR)/lampasas_vcc.odb: $(STAMP_DIR)/place.sha256
	mkdir -p $(PLACE_DIR)
	$(call FLOW_RUN,flow/place.tcl,$(PLACE_DIR)/place.log)
	@grep -E '^(worst slack|tns|Design area|Placed cells|Record outputs|Scan chain|Step)' $(PLACE_DIR)/place.log

# Picture for the README, drawn by OpenROAD's viewer from the DEF
$(PLACE_DIR)/lampasas_vcc.png: $(PLACE_DIR)/lampasas_vcc.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build $(OPENROAD) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

floorplan-check: $(PLACE_DIR)/lampasas_vcc.odb
	BUILD_DIR=build $(OPENROAD) -exit checks/floorplan_targets.tcl

# Clock tree, routing and the ECO stage, then the GDS and pictures
CTS_DIR := build/cts
ROUTE_DIR := build/route
FINAL_DIR := build/final
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_ENV += LAYOUT_HOOKS=$(LAYOUT_HOOKS)
STAGE_SCRIPTS := flow/settings.tcl flow/stage_open.tcl flow/stages.tcl flow/netlist_edits.tcl flow/vt_swap.tcl flow/size_recovery.tcl $(LAYOUT_HOOKS) $(FLOW_SDC) $(wildcard constraints/*.tcl)
STAGE_SUMMARY := '^(Timing|Clock|Cells|Router violations|Routed block|ECO|Limit violations|Step)'

.PHONY: cts route final gds route-picture congestion-picture

cts: $(CTS_DIR)/lampasas_vcc.odb
route: $(ROUTE_DIR)/lampasas_vcc.odb
final: $(FINAL_DIR)/lampasas_vcc.odb
gds: $(FINAL_DIR)/lampasas_vcc.gds
route-picture: $(FINAL_DIR)/lampasas_vcc.png
congestion-picture: $(ROUTE_DIR)/lampasas_vcc.congestion.png

$(eval $(call content_stamp,cts,$(PLACE_DIR)/lampasas_vcc.odb flow/cts.tcl flow/scan_reorder.tcl $(STAGE_SCRIPTS)))
$(CTS_DIR)/lampasas_vcc.odb: $(STAMP_DIR)/cts.sha256
	mkdir -p $(CTS_DIR)
	$(call FLOW_RUN,flow/cts.tcl,$(CTS_DIR)/cts.log)
	@grep -E $(STAGE_SUMMARY) $(CTS_DIR)/cts.log

$(eval $(call content_stamp,route,$(CTS_DIR)/lampasas_vcc.odb flow/route.tcl $(STAGE_SCRIPTS)))
$(ROUTE_DIR)/lampasas_vcc.odb: $(STAMP_DIR)/route.sha256
	mkdir -p $(ROUTE_DIR)
	$(call FLOW_RUN,flow/route.tcl,$(ROUTE_DIR)/route.log)
	@grep -E $(STAGE_SUMMARY) $(ROUTE_DIR)/route.log

# The files that sign-off reads: database, DEF and netlist
$(eval $(call content_stamp,final,$(ROUTE_DIR)/lampasas_vcc.odb $(ROUTE_DIR)/lampasas_vcc.spef flow/eco.tcl $(STAGE_SCRIPTS)))
$(FINAL_DIR)/lampasas_vcc.odb $(FINAL_DIR)/lampasas_vcc.def $(FINAL_DIR)/lampasas_vcc.v &: $(STAMP_DIR)/final.sha256
	mkdir -p $(FINAL_DIR)
	$(call FLOW_RUN,flow/eco.tcl,$(FINAL_DIR)/eco.log)
	@grep -E $(STAGE_SUMMARY) $(FINAL_DIR)/eco.log

$(eval $(call content_stamp,gds,$(FINAL_DIR)/lampasas_vcc.def flow/gds.py flow/settings.tcl))
$(FINAL_DIR)/lampasas_vcc.gds: $(STAMP_DIR)/gds.sha256
	$(GDS_PYTHON) flow/gds.py --def $(FINAL_DIR)/lampasas_vcc.def --out $@ || { rm -f $@; exit 1; }

# Pictures for the README, drawn by OpenROAD's viewer
$(FINAL_DIR)/lampasas_vcc.png: $(FINAL_DIR)/lampasas_vcc.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTING=1 \
	    $(OPENROAD) -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# Committed copies: the README's layout picture, and the placement and
# congestion pictures of the run record named by RUN (make record-pictures
# RUN=02). The viewer leaves cells out of the placement picture at any scale
# coarser than 0.25 um a pixel.
.PHONY: record-pictures
record-pictures: $(FINAL_DIR)/lampasas_vcc.def $(PLACE_DIR)/lampasas_vcc.def $(ROUTE_DIR)/lampasas_vcc.odb \
    flow/picture.tcl flow/congestion.tcl
	@test -n "$(RUN)" || { echo "RUN is not set"; exit 1; }
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DEF=$(PLACE_DIR)/lampasas_vcc.def PICTURE_FILE=runs/$(RUN)_placed.png \
	    PICTURE_RESOLUTION=0.25 $(OPENROAD) -exit flow/picture.tcl > $(PLACE_DIR)/record_picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/record_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DEF=$< PICTURE_FILE=doc/layout.png PICTURE_ROUTING=1 \
	    PICTURE_RESOLUTION=0.4 $(OPENROAD) -exit flow/picture.tcl > $(FINAL_DIR)/record_picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/record_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build CONGESTION_FILE=runs/$(RUN)_congestion.png CONGESTION_RESOLUTION=0.4 \
	    $(OPENROAD) -exit flow/congestion.tcl > $(ROUTE_DIR)/record_congestion.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/record_congestion.log; exit 1; }

# The final layout without wires, spare cells highlighted, for the run record
# named by RUN
.PHONY: spare-picture
spare-picture: $(FINAL_DIR)/lampasas_vcc.def flow/picture.tcl
	@test -n "$(RUN)" || { echo "RUN is not set"; exit 1; }
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build PICTURE_DEF=$< PICTURE_FILE=runs/$(RUN)_spares.png PICTURE_RESOLUTION=0.25 \
	    PICTURE_HIGHLIGHT='spare_*' $(OPENROAD) -exit flow/picture.tcl > $(FINAL_DIR)/spare_picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/spare_picture.log; exit 1; }

$(ROUTE_DIR)/lampasas_vcc.congestion.png: $(ROUTE_DIR)/lampasas_vcc.odb flow/congestion.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build $(OPENROAD) -exit flow/congestion.tcl > $(ROUTE_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/congestion.log; exit 1; }
