# Sardonyx-ARE build, test and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF_CONFIG = signoff/sardonyx_are.toml

include flow/flow.mk

.PHONY: test ci model-test latency bench early check-floorplan check-placed

# Test command of the README, as run by CI: the flow stops at global placement
ci: test global-place early check-floorplan pin-order-check

test: model-test latency bench

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Leaf-to-root latency of the leaf readers and the tree
LATENCY_WORK = build/latency
LATENCY_FILES = rtl/clock_gate.sv rtl/sram_64x256.sv rtl/leaf_reader.sv rtl/merge_node.sv rtl/merge_fifo.sv \
	rtl/merge_tree.sv tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/tree_latency_tb.sv

LATENCY_ARGS ?=

# Verilator prints its own report after the verdict, so the log is searched for it
latency: $(LATENCY_WORK)/Vtree_latency_tb
	set -o pipefail; $(LATENCY_WORK)/Vtree_latency_tb $(LATENCY_ARGS) | tee $(LATENCY_WORK)/latency.log
	grep -qx 'BENCH PASS' $(LATENCY_WORK)/latency.log
	! grep -q 'BENCH FAIL' $(LATENCY_WORK)/latency.log

$(LATENCY_WORK)/Vtree_latency_tb: $(LATENCY_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module tree_latency_tb -Mdir $(LATENCY_WORK) $(LATENCY_FILES)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: global-place
	openroad -exit -no_init -python scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb

# The same check on the legalized placement, where cells in keep-outs are judged too
check-placed: place
	openroad -exit -no_init -python scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

# Every stage to GDS, then one after the other: the closed block's views, its sign-off and the own
# checks; the late change on the closed database; the ECO revision's views and sign-off. Hours, outside CI.
# No two of these parts run side by side, since a sign-off and the late change together need more than
# the 46 GiB that the machine has free: on run 11's database the late change's window route of long nets
# took 27.4 GB and the ECO revision's sign-off 23.7 GB (record "Late change trial on run 11's final database").
# The late change runs in a make of its own, whose stage hashes read the closed database once it exists.
# The ECO revision's views and sign-off run only when the late change has finished, since without its
# final database they can only fail on missing files; make signoff then says which part stopped and
# exits 1. The closed block's part runs whatever the late change does, and the late change whatever the
# closed block's part does.
.PHONY: signoff signoff-closed
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory --keep-going signoff-closed || { status=1; echo "make signoff: the closed block's part failed"; }; \
	if $(MAKE) --no-print-directory late-eco; then \
		$(MAKE) --no-print-directory eco-signoff || { status=1; echo "make signoff: the ECO revision's views or sign-off failed"; }; \
	else \
		status=1; \
		echo "make signoff: the late change stopped (make late-eco, logs in $(ECO_LOGS)), so the ECO revision's views and sign-off were not run"; \
	fi; \
	exit $$status

signoff-closed: clock-report pictures pin-order-check views-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(notdir $(FLOW_WORK)) --record || status=1; \
	scripts/own_checks.sh $(FLOW_RESULTS) build/own_checks || status=1; \
	exit $$status

# Pin order page for the neighbors
# Pins are placed with the floorplan and never move after it, so the page is written from global placement.
.PHONY: pin-order pin-order-check
pin-order: global-place
	openroad -exit -no_init -python scripts/pin_order.py $(FLOW_RESULTS)/3_3_place_gp.odb doc/pin_order.rst

# The committed page must match the layout, since the neighbors place their pins from it
pin-order-check: global-place
	openroad -exit -no_init -python scripts/pin_order.py $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/pin_order.rst
	diff -u doc/pin_order.rst $(FLOW_WORK)/pin_order.rst

# Pictures for the documents, reduced to 64 colors
# ImageMagick's convert keeps them small enough to commit, without its date chunks, so that the same
# layout gives the same file.
.PHONY: pictures
pictures: final-report
	convert $(FLOW_WORK)/congestion.png -resize 1000x -colors 64 -set comment "Written by make pictures" \
		-define png:exclude-chunks=date,time \
		doc/images/congestion.png
	convert $(FLOW_WORK)/final.png -resize 1000x -colors 64 -set comment "Written by make pictures" \
		-define png:exclude-chunks=date,time \
		doc/images/layout.png
include eco/eco.mk

# Timing and cells on the global routing's parasitics
.PHONY: grt-report
grt-report: global-route
	$(ORFS) NUM_CORES=2 run RUN_SCRIPT=flow/report_grt.tcl RUN_LOG_NAME_STEM=5_1_report

# Setup slack of global routing's worst endpoints against the router's extracted wires, slow corner
.PHONY: correlate
correlate: route
	$(ORFS) NUM_CORES=2 CORNERS=slow run RUN_SCRIPT=flow/correlate.tcl RUN_LOG_NAME_STEM=5_1_correlate
	$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_correlate_extract ECO_EXTRACT_DB=5_2_route_drt.odb \
		ECO_EXTRACT_SPEF=5_2_correlate.spef
	$(ORFS) NUM_CORES=2 CORNERS=slow run RUN_SCRIPT=flow/correlate.tcl RUN_LOG_NAME_STEM=5_2_correlate \
		CORRELATE_DB=5_2_route_drt.odb CORRELATE_SPEF=5_2_correlate.spef
	paste -d ' ' $(FLOW_RESULTS)/correlate_grt.txt $(FLOW_RESULTS)/correlate_route.txt > $(FLOW_RESULTS)/correlate.txt
