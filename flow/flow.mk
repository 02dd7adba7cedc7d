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

$(FLOORPLAN_DIR)/lampasas_vcc.odb: flow/floorplan.tcl flow/pdn.tcl flow/settings.tcl $(FLOW_NETLIST) \
        $(FLOW_SDC) $(wildcard constraints/*.tcl)
	mkdir -p $(FLOORPLAN_DIR)
	$(call FLOW_RUN,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@grep -E '^Core |PSM-0040' $(FLOORPLAN_DIR)/floorplan.log

$(PLACE_DIR)/lampasas_vcc.odb: $(FLOORPLAN_DIR)/lampasas_vcc.odb flow/place.tcl flow/scan_swap.tcl \
        flow/scan_stitch.tcl flow/settings.tcl $(FLOW_SDC) $(wildcard constraints/*.tcl)
	mkdir -p $(PLACE_DIR)
	$(call FLOW_RUN,flow/place.tcl,$(PLACE_DIR)/place.log)
	@grep -E '^(worst slack|tns|Design area|Placed cells|Record outputs|Scan chain|Step)' $(PLACE_DIR)/place.log

# Picture for the README, drawn by OpenROAD's viewer from the DEF
$(PLACE_DIR)/lampasas_vcc.png: $(PLACE_DIR)/lampasas_vcc.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build $(OPENROAD) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

floorplan-check: $(PLACE_DIR)/lampasas_vcc.odb
	BUILD_DIR=build $(OPENROAD) -exit checks/floorplan_targets.tcl
