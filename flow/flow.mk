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

# Stages other than detailed routing run on ten threads, pinned so that a run repeats; the rest of the
# machine's fifteen cores are left to benches and reports beside the run.
STAGE_CORES = 10
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(STAGE_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

FLOW_SOURCES = $(DESIGN_JSON) $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
FLOORPLAN_HOOKS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/plan.tcl flow/pins.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS = flow/config.mk flow/scan_stitch.tcl flow/fanout_tree.tcl flow/place_repair.tcl
CTS_HOOKS = flow/config_post.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_reports.tcl flow/cts_hold.tcl \
	flow/scan_restitch.tcl flow/clock_nets.tcl flow/port_registers.tcl flow/gate_enable_guard.tcl
GLOBAL_ROUTE_HOOKS = flow/config_post.mk flow/route.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/grt_hold.tcl \
	flow/cross_tap_hold.tcl flow/gate_enable_guard.tcl
ROUTE_HOOKS = flow/config_post.mk
ECO_HOOKS = flow/config_post.mk flow/clock_nets.tcl flow/port_registers.tcl flow/eco_extract.tcl flow/eco_clock.tcl \
	flow/eco_repair.tcl flow/eco_route.tcl flow/eco.tcl flow/gate_enable_guard.tcl
FINAL_HOOKS = flow/config_post.mk flow/final_pre.tcl

.PHONY: synth floorplan global-place place cts global-route route eco final gds place-report clock-report \
	final-report flow-clean

# Design and setup repair at placement see the slow corner alone (PLACE_REPAIR_CORNERS). Hold waits
# for the tree, whose repair and global routing's see both corners again, and every timing update
# at placement then costs one corner: on run 12's design-repaired placement, setup repair's
# iterations 100 to 200 took 2.3 minutes with the slow corner alone and 4.2 with both (ten threads).
PLACE_REPAIR_CORNERS = slow

# Detailed routing takes most of the run and runs alone, so it gets fourteen of the fifteen cores,
# pinned like the other stages' so that a run repeats. Its memory grows with the routed share of the
# die, not with threads or tile size (run 12: 41.8 GB after the first pass, 47.7 GB at the peak, on
# twelve threads; a probe with tiles of 5 gcells read the same 37.9 GB at half the first pass). The
# router runs with jemalloc (Debian's libjemalloc2), which hands freed pages back: a probe on run 12's
# database read 14.8 GB at a tenth of the first pass, against 17.0 GB with the C library's allocator.
# ROUTE_END_ITERATION stops it early for a trial, with violations left; it names its own stamp.
ROUTE_CORES = 14
ECO_ROUTE_CORES = 8
ROUTE_MALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_END_ITERATION ?=
# ROUTE_TILE_GCELLS (unset) gives the router tiles of that many gcells where it rips up everything (flow/route.tcl)
ROUTE_TILE_GCELLS ?=

# Each stage's stamp is named by a hash of its inputs' content and the previous stage's hash, so a stage is redone
# when what it reads changes, never because a fresh checkout gave the files new dates.
STAMPS = $(FLOW_WORK)/stamps
content_hash = $(shell (echo $(1); cat $(2)) | sha1sum | cut -c1-16)
# Settings given on make's command line count as an input of every stage.
SYNTH_HASH := $(call content_hash,synth $(FLOW_ARGS),$(FLOW_SOURCES) constraints/sardonyx_are.sdc flow/config.mk)
FLOORPLAN_HASH := $(call content_hash,$(SYNTH_HASH),$(FLOORPLAN_HOOKS))
GLOBAL_PLACE_HASH := $(call content_hash,$(FLOORPLAN_HASH),$(PLACE_HOOKS))
PLACE_HASH := $(call content_hash,$(GLOBAL_PLACE_HASH) $(PLACE_REPAIR_CORNERS),$(PLACE_HOOKS))
CTS_HASH := $(call content_hash,$(PLACE_HASH) $(PLACE_REPAIR_CORNERS),$(CTS_HOOKS))
GLOBAL_ROUTE_HASH := $(call content_hash,$(CTS_HASH) $(PLACE_REPAIR_CORNERS),$(GLOBAL_ROUTE_HOOKS))
ROUTE_HASH := $(call content_hash,$(GLOBAL_ROUTE_HASH) $(ROUTE_END_ITERATION) $(ROUTE_TILE_GCELLS) $(ROUTE_CORES) $(ROUTE_MALLOC),$(ROUTE_HOOKS))
ECO_HASH := $(call content_hash,$(ROUTE_HASH) $(if $(filter 1,$(ECO_PHYSICAL)),physical),$(ECO_HOOKS))
FINAL_HASH := $(call content_hash,$(ECO_HASH),$(FINAL_HOOKS))
GDS_HASH := $(call content_hash,$(FINAL_HASH),$(FINAL_HOOKS))

synth: $(STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
global-place: $(STAMPS)/global-place-$(GLOBAL_PLACE_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)
cts: $(STAMPS)/cts-$(CTS_HASH)
global-route: $(STAMPS)/global-route-$(GLOBAL_ROUTE_HASH)
route: $(STAMPS)/route-$(ROUTE_HASH)
eco: $(STAMPS)/eco-$(ECO_HASH)
final: $(STAMPS)/final-$(FINAL_HASH)
gds: $(STAMPS)/gds-$(GDS_HASH)

$(STAMPS)/synth-$(SYNTH_HASH):
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth-* && touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(STAMPS)/synth-$(SYNTH_HASH)
	$(ORFS) do-floorplan
	rm -f $(STAMPS)/floorplan-* && touch $@

# Global placement alone, with the scan chains stitched, is the quick stop for CI
$(STAMPS)/global-place-$(GLOBAL_PLACE_HASH): | $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	rm -f $(STAMPS)/global-place-* && touch $@

$(STAMPS)/place-$(PLACE_HASH): | $(STAMPS)/global-place-$(GLOBAL_PLACE_HASH)
	$(ORFS) CORNERS="$(PLACE_REPAIR_CORNERS)" do-3_4_place_resized
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	rm -f $(STAMPS)/place-* && touch $@

# The tree and its setup repair see the slow corner alone, as placement's repair does; hold is
# repaired in a session of its own with both corners (flow/cts_hold.tcl).
$(STAMPS)/cts-$(CTS_HASH): | $(STAMPS)/place-$(PLACE_HASH)
	$(ORFS) CORNERS="$(PLACE_REPAIR_CORNERS)" CTS_HOLD_SESSION=1 do-4_1_cts
	cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_1_cts_setup.odb
	$(ORFS) run RUN_SCRIPT=flow/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_cts_hold
	grep -qx 'CTS: wrote 4_1_cts.odb' $(FLOW_LOGS)/4_2_cts_hold.log
	$(ORFS) do-4_cts
	rm -f $(STAMPS)/cts-* && touch $@

# Global routing writes the congestion picture (flow/grt_post.tcl). Its repairs of slew, capacitance
# and setup see the slow corner alone, and hold at the fast corner is repaired in a session of its own
# on the routed result (flow/grt_hold.tcl).
$(STAMPS)/global-route-$(GLOBAL_ROUTE_HASH): | $(STAMPS)/cts-$(CTS_HASH)
	$(ORFS) CORNERS="$(PLACE_REPAIR_CORNERS)" do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_setup.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_1_grt_setup.sdc
	$(ORFS) run RUN_SCRIPT=flow/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold
	grep -qx 'GRT: wrote 5_1_grt.odb' $(FLOW_LOGS)/5_1_grt_hold.log
	@# The cross-tap links' minimum delays serve the hold repair alone (flow/cross_tap_hold.tcl)
	! grep -n set_min_delay $(FLOW_RESULTS)/5_1_grt.sdc
	rm -f $(STAMPS)/global-route-* && touch $@

$(STAMPS)/route-$(ROUTE_HASH): | $(STAMPS)/global-route-$(GLOBAL_ROUTE_HASH)
	test -f $(ROUTE_MALLOC) || { echo "Route: $(ROUTE_MALLOC) missing (apt-get install libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) NUM_CORES=$(ROUTE_CORES) \
		$(if $(ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb
	rm -f $(STAMPS)/route-* && touch $@

# Timing ECO on the routed database, then fill cells. The flavor swaps (flow/eco.tcl) move no wire
# and work on wires extracted in a session of their own (flow/eco_extract.tcl). The router's own
# database is kept as 5_2_route_drt.odb, so that an ECO change starts from it again.
#
# With ECO_PHYSICAL = 1 a physical repair comes first: registers clocked too early, too late or
# too slowly move to other clock nets of their branch (flow/eco_clock.tcl), buffers and larger
# cells mend slew and hold (flow/eco_repair.tcl), and the nets that these changed are routed again
# (flow/eco_route.tcl). It has not yet run to the end on any run: on run 8 the detailed route got
# past a DRT-1231 stop on its second attempt and was stopped for memory, at 42 GB on ten threads.
ECO_PHYSICAL ?= 0
ECO_EXTRACT = $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl
$(STAMPS)/eco-$(ECO_HASH): | $(STAMPS)/route-$(ROUTE_HASH)
	rm -f $(FLOW_RESULTS)/5_2_eco.spef $(FLOW_RESULTS)/5_2_eco_clock.odb $(FLOW_RESULTS)/5_2_eco_clock_moves.txt \
		$(FLOW_RESULTS)/5_2_eco_placed.odb $(FLOW_RESULTS)/5_2_eco_route.odb $(FLOW_RESULTS)/5_2_eco_route.spef
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_extract ECO_EXTRACT_DB=5_2_route_drt.odb ECO_EXTRACT_SPEF=5_2_eco.spef
	grep -qx 'ECO: wrote 5_2_eco.spef' $(FLOW_LOGS)/5_2_eco_extract.log
ifeq ($(ECO_PHYSICAL),1)
	$(ORFS) run RUN_SCRIPT=flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock
	grep -qx 'ECO: wrote 5_2_eco_clock.odb' $(FLOW_LOGS)/5_2_eco_clock.log
	$(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair
	grep -qx 'ECO: wrote 5_2_eco_placed.odb' $(FLOW_LOGS)/5_2_eco_repair.log
	$(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
	grep -qx 'ECO: wrote 5_2_eco_route.odb' $(FLOW_LOGS)/5_2_eco_route.log
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_extract_repaired ECO_EXTRACT_DB=5_2_eco_route.odb \
		ECO_EXTRACT_SPEF=5_2_eco_route.spef
	grep -qx 'ECO: wrote 5_2_eco_route.spef' $(FLOW_LOGS)/5_2_eco_extract_repaired.log
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_INPUT_DB=5_2_eco_route.odb \
		ECO_INPUT_SPEF=5_2_eco_route.spef
else
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_INPUT_DB=5_2_route_drt.odb \
		ECO_INPUT_SPEF=5_2_eco.spef
endif
	grep -qx 'ECO: wrote 5_2_route.odb' $(FLOW_LOGS)/5_2_eco.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(STAMPS)/eco-* && touch $@

$(STAMPS)/final-$(FINAL_HASH): | $(STAMPS)/eco-$(ECO_HASH)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	rm -f $(STAMPS)/final-* && touch $@

$(STAMPS)/gds-$(GDS_HASH): | $(STAMPS)/final-$(FINAL_HASH)
	$(ORFS) do-gds
	rm -f $(STAMPS)/gds-* && touch $@

# Clock tree figures on the tree's database
clock-report: cts
	$(ORFS) run RUN_SCRIPT=flow/report_clock.tcl RUN_LOG_NAME_STEM=4_clock_report \
		CLOCK_REPORT_DB=$(FLOW_RESULTS)/4_cts.odb

# Layout picture of the final database
final-report: final
	$(ORFS) run RUN_SCRIPT=flow/report_final.tcl RUN_LOG_NAME_STEM=6_picture

# Cells, area, Vt, slow-corner timing in func, the picture and each stage's time
place-report:
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_LOGS)

flow-clean:
	rm -rf $(FLOW_WORK)

include flow/views.mk
