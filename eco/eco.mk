# ECO revision with the saturating combine, built from patched copies of rtl/ and tb/

ECO_SOURCES = build/eco/src
ECO_SIGNOFF_CONFIG = signoff/sardonyx_are_eco.toml
ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-sources eco-bench

# Fresh copy of the frozen sources with the patches on top
# A hunk that needs fuzz or looks already applied fails the rule, so the copy never drifts from the patch.
eco-sources: $(ECO_PATCHES)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do \
		patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCES) \
			-i $(CURDIR)/$$file || { echo "ECO: $$file does not apply to rtl/ and tb/" >&2; exit 1; }; \
	done

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out build/signoff_eco_bench

# Late change on the closed database
# The patched RTL goes through the flow's own synthesis, eco/late_cones.py finds the registers and
# cones that differ from release 1.0's netlist, and eco/late_change.tcl puts the patched cones into
# the routed database in place of the changed ones. Each step leaves a stamp named by its inputs' content,
# as the flow's stages do, so a stopped run goes on from the last step that finished.
ECO_START_DB ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC ?= $(dir $(ECO_START_DB))6_final.sdc
ECO_FROZEN_NETLIST ?= $(dir $(ECO_START_DB))1_2_yosys.v
ECO_WORK ?= $(FLOW_WORK)_eco
ECO_DESIGN_JSON ?= eco/design_eco.json
ECO_CORES = 8
ECO_WINDOW_UM = 10
ECO_LONG_UM = 40
# Last pass of the window route (the router's -droute_end_iter: passes 0 to 12). Kept nets that the
# router rips up in later passes can stop it (eco/late_route.tcl), and the route is then run again
# with fewer passes.
ECO_ROUTE_ITERATIONS = 12
ECO_ROUTE_TRIES = 6

ECO_RESULTS = $(ECO_WORK)/results/asap7/sardonyx_are/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/sardonyx_are/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/sardonyx_are/base
ECO_STAMPS = $(ECO_WORK)/stamps
LATE_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	DESIGN_JSON=$(ECO_DESIGN_JSON) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" LATE_CHANGE_DIR=$(CURDIR)/eco LATE_CHANGE_WINDOW_UM=$(ECO_WINDOW_UM) \
	LATE_CHANGE_LONG_UM=$(ECO_LONG_UM)

# Liberty views that the cone comparison reads, the flow's slow corner
ECO_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# The hashes read the closed database, so they are taken only when the late change is asked for
.PHONY: late-eco eco-views eco-signoff late-eco-hashes
ifneq ($(filter late-eco eco-views eco-signoff late-eco-hashes,$(MAKECMDGOALS)),)
LATE_SYNTH_HASH := $(call content_hash,late $(ECO_DESIGN_JSON),$(ECO_DESIGN_JSON) $(ECO_PATCHES) $(FLOW_SOURCES) \
	constraints/sardonyx_are.sdc flow/config.mk)
LATE_CONES_HASH := $(call content_hash,$(LATE_SYNTH_HASH),eco/late_cones.py $(ECO_FROZEN_NETLIST))
LATE_START_HASH := $(call content_hash,$(LATE_CONES_HASH),flow/eco_extract.tcl $(ECO_START_DB) $(ECO_START_SDC))
LATE_CHANGE_HASH := $(call content_hash,$(LATE_START_HASH),eco/late_change.tcl eco/late_spef.py)
LATE_ROUTE_HASH := $(call content_hash,$(LATE_CHANGE_HASH) $(ROUTE_MALLOC),eco/late_route.tcl eco/late_merge.tcl eco/late_wires.tcl)
LATE_REPAIR_HASH := $(call content_hash,$(LATE_ROUTE_HASH),flow/eco.tcl flow/eco_extract.tcl flow/clock_nets.tcl \
	flow/port_registers.tcl)
LATE_GDS_HASH := $(call content_hash,$(LATE_REPAIR_HASH),eco/late_report.tcl flow/config_post.mk flow/final_pre.tcl)

late-eco: $(ECO_STAMPS)/late-gds-$(LATE_GDS_HASH)

# The steps' stamps, without running any (make -n would run the recipes that call make)
late-eco-hashes:
	@echo "late-synth-$(LATE_SYNTH_HASH) late-cones-$(LATE_CONES_HASH) late-start-$(LATE_START_HASH)"
	@echo "late-change-$(LATE_CHANGE_HASH) late-route-$(LATE_ROUTE_HASH) late-repair-$(LATE_REPAIR_HASH) late-gds-$(LATE_GDS_HASH)"

# A trial may name sources of its own (ECO_DESIGN_JSON), which then need no patched copy
$(ECO_STAMPS)/late-synth-$(LATE_SYNTH_HASH):
	$(if $(filter eco/design_eco.json,$(ECO_DESIGN_JSON)),$(MAKE) --no-print-directory eco-sources)
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_WORK) DESIGN_JSON=$(ECO_DESIGN_JSON) STAGE_CORES=$(ECO_CORES)
	mkdir -p $(ECO_STAMPS) && rm -f $(ECO_STAMPS)/late-synth-* && touch $@

$(ECO_STAMPS)/late-cones-$(LATE_CONES_HASH): | $(ECO_STAMPS)/late-synth-$(LATE_SYNTH_HASH)
	python3 eco/late_cones.py --frozen $(ECO_FROZEN_NETLIST) --patched $(ECO_RESULTS)/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --folder $(ECO_WORK)/cones
	cp $(ECO_WORK)/cones/late_change_data.tcl $(ECO_RESULTS)/late_change_data.tcl
	rm -f $(ECO_STAMPS)/late-cones-* && touch $@

# Parasitics of the start, for the nets that the change leaves alone
$(ECO_STAMPS)/late-start-$(LATE_START_HASH): | $(ECO_STAMPS)/late-cones-$(LATE_CONES_HASH)
	rm -f $(ECO_RESULTS)/5_2_late_* $(ECO_RESULTS)/5_2_route.odb
	cp $(ECO_START_DB) $(ECO_RESULTS)/5_2_late_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_1_grt.sdc
	$(LATE_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_late_extract \
		ECO_EXTRACT_DB=5_2_late_start.odb ECO_EXTRACT_SPEF=5_2_late_start.spef
	grep -qx 'ECO: wrote 5_2_late_start.spef' $(ECO_LOGS)/5_2_late_extract.log
	rm -f $(ECO_STAMPS)/late-start-* && touch $@

$(ECO_STAMPS)/late-change-$(LATE_CHANGE_HASH): | $(ECO_STAMPS)/late-start-$(LATE_START_HASH)
	$(LATE_ORFS) run RUN_SCRIPT=eco/late_change.tcl RUN_LOG_NAME_STEM=5_2_late_change
	grep -qx 'ECO: wrote 5_2_late_placed.odb' $(ECO_LOGS)/5_2_late_change.log
	rm -f $(ECO_STAMPS)/late-change-* && touch $@

# The first group's session counts the groups. Each group is routed on the database that holds the
# wires of the groups before it, and the last merge writes 5_2_route.odb. Each group that is merged
# leaves a stamp of its own under the step's hash, so a stopped route goes on from the next group.
# A route that stops on a kept net's pin without access point (DRT-1231, the net logged by
# eco/late_route.tcl) is run again with that net's wire taken off in the window; one that stops on a
# kept net that the router moved (DRT-0206, DRT-0255, naming the net) with that net standing; one that
# stops so on a net already listed, in pass N, with passes 0 to N-1, since the router repeats itself at
# a fixed thread count. At most ECO_ROUTE_TRIES sessions a group. The router runs with jemalloc, as
# the flow's detailed routing does (flow/flow.mk).
LATE_ROUTE_LOG = $(ECO_LOGS)/5_2_late_route_$$group.log
$(ECO_STAMPS)/late-route-$(LATE_ROUTE_HASH): | $(ECO_STAMPS)/late-change-$(LATE_CHANGE_HASH)
	test -f $(ROUTE_MALLOC) || { echo "Route: $(ROUTE_MALLOC) missing (apt-get install libjemalloc2)"; exit 1; }
	if ! ls $(ECO_STAMPS)/late-group-$(LATE_ROUTE_HASH)-* > /dev/null 2>&1; then \
		rm -f $(ECO_STAMPS)/late-group-* $(ECO_RESULTS)/5_2_late_wires_*.tcl $(ECO_RESULTS)/5_2_late_routed_*.odb \
			$(ECO_RESULTS)/5_2_late_groups.txt $(ECO_RESULTS)/5_2_late_frozen_*.txt \
			$(ECO_RESULTS)/5_2_late_unwired_*.txt; \
	fi
	rm -f $(ECO_RESULTS)/5_2_route.odb
	group=0; while [ ! -f $(ECO_RESULTS)/5_2_late_groups.txt ] || [ $$group -lt $$(cat $(ECO_RESULTS)/5_2_late_groups.txt) ]; do \
		if [ ! -f $(ECO_STAMPS)/late-group-$(LATE_ROUTE_HASH)-$$group ]; then \
			passes=$(ECO_ROUTE_ITERATIONS); tries=1; frozen=$(ECO_RESULTS)/5_2_late_frozen_$$group.txt; \
			unwired=$(ECO_RESULTS)/5_2_late_unwired_$$group.txt; \
			until LD_PRELOAD=$(ROUTE_MALLOC) $(LATE_ORFS) run RUN_SCRIPT=eco/late_route.tcl RUN_LOG_NAME_STEM=5_2_late_route_$$group \
					LATE_CHANGE_GROUP=$$group LATE_CHANGE_ROUTE_ITERATIONS=$$passes; do \
				tries=$$((tries + 1)); [ $$tries -le $(ECO_ROUTE_TRIES) ] || exit 1; \
				net=$$(grep -o 'checkConnectivity break, net [^ ]*\|cannot find path of net [^ ]*' $(LATE_ROUTE_LOG) | \
					tail -1 | awk '{print $$NF}'); \
				pin_net=$$(grep -o 'no access point on kept net [^ ]*' $(LATE_ROUTE_LOG) | tail -1 | awk '{print $$NF}'); \
				if [ -n "$$pin_net" ] && ! grep -qxF "$$pin_net" $$unwired 2> /dev/null; then \
					echo "$$pin_net" >> $$unwired; \
					echo "ECO: group $$group stopped on a pin of kept net $$pin_net, routed again with that net unwired"; \
				elif [ -n "$$net" ] && ! grep -qxF "$$net" $$frozen 2> /dev/null; then \
					echo "$$net" >> $$frozen; \
					echo "ECO: group $$group stopped on kept net $$net, routed again with that net standing"; \
				elif grep -q 'DRT-1231\|DRT-0255' $(LATE_ROUTE_LOG); then \
					last=$$(grep -o 'Start [0-9]*[a-z]* optimization iteration' $(LATE_ROUTE_LOG) | tail -1 | tr -dc 0-9); \
					[ "$$last" -gt 3 ] || exit 1; \
					passes=$$((last - 1)); \
					echo "ECO: group $$group stopped in pass $$last of its route, routed again with passes 0 to $$passes"; \
				else \
					exit 1; \
				fi; \
			done; \
			grep -q "^ECO: wrote 5_2_late_wires_$$group.tcl" $(LATE_ROUTE_LOG) || exit 1; \
			$(LATE_ORFS) run RUN_SCRIPT=eco/late_merge.tcl RUN_LOG_NAME_STEM=5_2_late_merge_$$group LATE_CHANGE_GROUP=$$group; \
			grep -qx "ECO: wrote 5_2_late_routed_$$group.odb" $(ECO_LOGS)/5_2_late_merge_$$group.log || exit 1; \
			touch $(ECO_STAMPS)/late-group-$(LATE_ROUTE_HASH)-$$group; \
		fi; \
		group=$$((group + 1)); \
	done
	test -f $(ECO_RESULTS)/5_2_route.odb
	cp $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_late_routed.odb
	rm -f $(ECO_STAMPS)/late-route-* $(ECO_STAMPS)/late-group-* && touch $@

# Flavor repair on the routed wires
# The flow's flavor ECO (flow/eco.tcl) on the merged database, timed on wires extracted in a session of
# its own: the late change's timing was repaired on estimated wires for its new nets, and on run 12's
# database the routed result read setup -2.24 ps at SS on one endpoint. Only masters change, between
# flavors of one footprint, so no wire moves; the change list gives the swapped cells.
$(ECO_STAMPS)/late-repair-$(LATE_REPAIR_HASH): | $(ECO_STAMPS)/late-route-$(LATE_ROUTE_HASH)
	test -f $(ECO_RESULTS)/5_2_late_routed.odb
	rm -f $(ECO_RESULTS)/5_2_late_repair.spef
	$(LATE_ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_late_repair_extract \
		ECO_EXTRACT_DB=5_2_late_routed.odb ECO_EXTRACT_SPEF=5_2_late_repair.spef
	grep -qx 'ECO: wrote 5_2_late_repair.spef' $(ECO_LOGS)/5_2_late_repair_extract.log
	$(LATE_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_late_repair ECO_INPUT_DB=5_2_late_routed.odb \
		ECO_INPUT_SPEF=5_2_late_repair.spef
	grep -qx 'ECO: wrote 5_2_route.odb' $(ECO_LOGS)/5_2_late_repair.log
	rm -f $(ECO_STAMPS)/late-repair-* && touch $@

# Fill, final report and GDS with the flow's own steps
$(ECO_STAMPS)/late-gds-$(LATE_GDS_HASH): | $(ECO_STAMPS)/late-repair-$(LATE_REPAIR_HASH)
	$(LATE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LATE_ORFS) do-gds
	$(LATE_ORFS) run RUN_SCRIPT=eco/late_report.tcl RUN_LOG_NAME_STEM=6_late_report
	grep -qx 'ECO: wrote late_change_report.txt' $(ECO_LOGS)/6_late_report.log
	rm -f $(ECO_STAMPS)/late-gds-* && touch $@

# Hand-off views of the ECO revision, from its own GDS and final database, each read back once
eco-views: late-eco
	$(MAKE) --no-print-directory views-files-check FLOW_WORK=$(ECO_WORK) DESIGN_JSON=$(ECO_DESIGN_JSON) \
		GDS_STAMP=$(ECO_STAMPS)/late-gds-$(LATE_GDS_HASH)

# Sign-off of the ECO revision against the closed database that it started from. The run table
# (runs/signoff.csv) holds the ECO revision's figures in rows of their own (sardonyx_are_eco), which
# sign-off's record check compares against, so this run is recorded too. eco-signoff-run is the
# sign-off alone, for an ECO database whose views are built; it does not wait for the late change, so
# on a folder without the ECO revision's final database sign-off fails on the missing files.
eco-signoff: eco-views
	$(MAKE) --no-print-directory eco-signoff-run
endif
.PHONY: eco-signoff-run
eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(notdir $(ECO_WORK)) -D start=$(ECO_START_DB) --record \
		--out build/signoff_eco/sardonyx_are

