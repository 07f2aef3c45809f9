# Sardonyx-ARE settings for OpenROAD-flow-scripts, by stage

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = sardonyx_are
export DESIGN_NICKNAME = sardonyx_are

# Sources and constraints
DESIGN_JSON ?= $(REPO_DIR)/design.json
export VERILOG_FILES = $(addprefix $(REPO_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
export SDC_FILE = $(REPO_DIR)/constraints/sardonyx_are.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941.18

# Macro views, used in place from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fakeram7_64x256

# Synthesis
# The stock adder map and ABC inside synth are too slow for 941 ps at this size, so adders go
# through ABC's speed script and LVT comes first (flops and clock buffers take the first Vt).
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# Synthesis buffers go before placement, which buffers again by distance
export REMOVE_ABC_BUFFERS = 1

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Floorplan
export FLOORPLAN_UTILIZATION = 52
# Outline frozen at RTL freeze, as the 52% derivation gave it for the frozen RTL
export FLOORPLAN_CORE_SIZE = 592.542 148.23
export FLOORPLAN_ASPECT_RATIO = 4
export WEST_END_WIDTH = 36
export LEAF_CHANNEL_WIDTH = 28
# The upper SRAM's lowest pin lies 48 nm above its edge, too close to the lower SRAM's M4
# obstruction for M4 spacing when the two abut (run 8), so a stack's SRAMs stand 20 M4 tracks apart.
export SRAM_STACK_GAP = 0.96
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_POWER_MW = 160
export PDN_DROP_PCT = 3
export PDN_STRAP_WIDTH = 1.6

# Signals on M2 to M7, the grid above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Our own report at placement replaces the stock metrics, which take minutes a stage here.
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
# Timing-driven placement spends over twenty minutes an iteration on the buffer trees of the
# scan enable and the core reset (some 28,000 sinks each), so timing is repaired after it.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The scan enable's 29,000 loads get a buffer tree by location before design repair (flow/fanout_tree.tcl)
export PRE_RESIZE_TCL = $(FLOW_DIR)/fanout_tree.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16

# Clock tree and later stages
include $(FLOW_DIR)/config_post.mk
