# Sardonyx-ARE settings from the clock tree on, kept apart so that earlier stages keep their hashes

# Clock tree
# A trunk with five taps along the north band, stronger clock gates, and the SRAMs two levels up
# their nearest register's branch (flow/cts_pre.tcl, flow/cts_post.tcl). The constraints are read
# again once the tree exists, and repair runs there, so the flow's own repair is skipped.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SARDONYX_SDC = $(REPO_DIR)/constraints/sardonyx_are.sdc
export CLOCK_TRUNK = 1
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_L
export SRAM_CLOCK_LEVELS_UP = 2

# Tree buffers
# Left to itself the builder took BUFx24 for every clock buffer, and run 8's tree drew 25.5 mW, with
# static drop up to 8.4% at those buffers. BUFx8 leaves under a BUFx12f tree drew 17.1 mW on run 8's
# placement, with half the largest buffer's current, 143 ps less latency and positive hold after
# the repair. ORFS drops its own tree arguments when CTS_ARGS is set, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
	-sink_clustering_buffer BUFx8_ASAP7_75t_L -dont_use_dummy_load

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed routing: the router's own schedule. Given ROUTE_TILE_GCELLS (make's command line), flow/route.tcl
# runs that schedule with tiles of that many gcells in its passes that rip up everything. With 5 on run
# 13's global routing the first pass peaked at 39.4 GB against 43.3 GB with the router's 7, but left
# 65,125 markers against 47,023 and took about a fifth longer, so the router's own tiles stay.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# Scan chains stitched again on the tree (flow/scan_restitch.tcl)
export SCAN_RESTITCH = 1

# Hold margin from the tree on
# Hold found at global routing costs a routing update per move, so the tree's repair leaves more
# margin than placement needed. The first pass met 10 ps at the tree and then had 6,996 hold
# endpoints at global routing, and 25 ps put 29,412 endpoints under the margin at the tree.
export HOLD_SLACK_MARGIN = 15
# Hold repair at global routing gives the scan links between clock taps this much more margin: on
# run 13 their hold moved by up to -37 ps from global routing to the routed database, against
# -4.3 ps (1st percentile) within one tap (flow/cross_tap_hold.tcl)
export CROSS_TAP_HOLD_PS = 30
# Delay cells for the tree's hold repair (flow/cts_post.tcl)
# On run 11's placement the tree's repair left 10,068 BUFx2 hold buffers with BUFx2 alone and 5,262 hold
# cells with the HB delay cells freed, and worst hold -26.2 and -22.5 ps, with the same setup repair.
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
