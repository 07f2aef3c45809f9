# Flow stages through placement, each started from the previous stage's saved database

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif
FLOW_WORK ?= build/flow
DESIGN_JSON ?= design.json
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sardonyx_are/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/sardonyx_are/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(FLOW_WORK) NUM_CORES=6 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

FLOW_SOURCES = $(DESIGN_JSON) $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
FLOORPLAN_HOOKS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/plan.tcl flow/pins.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS = flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl

.PHONY: synth floorplan place place-report flow-clean

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_SOURCES) constraints/sardonyx_are.sdc flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-place

# Cells, area, Vt, slow-corner timing in func, the picture and each stage's time
place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_LOGS)

flow-clean:
	rm -rf $(FLOW_WORK)
