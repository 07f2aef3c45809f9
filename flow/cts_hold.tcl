# Hold repair after the tree, in a session with both corners
#
# The tree's own session (flow/cts_post.tcl, CTS_HOLD_SESSION = 1) builds the tree and repairs setup
# with the slow corner alone; hold needs the fast corner too, so it is repaired here, on that
# session's database, with the same margins. Setup repair at global routing sees both corners again.

source $::env(SCRIPTS_DIR)/load.tcl
# OpenSTA can't replace an input delay that has a reference pin (the timing update after it crashes),
# and the tree session's 4_cts.sdc has them, so the database comes with placement's SDC, whose port
# budgets have none, and the constraints below are read once over it.
load_design 4_1_cts_setup.odb 3_place.sdc

# Constraints with the built tree, as in flow/cts_post.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SARDONYX_SDC)

source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] cts_reports.tcl]
source [file join [file dirname [info script]] gate_enable_guard.tcl]
set core_clock_nets [clock_domain_nets clk]

set_dont_use $::env(DONT_USE_CELLS)
free_hold_cells
set ::env(SETUP_SLACK_MARGIN) 20
# Kept off the fan-in of clock gate enables (flow/gate_enable_guard.tcl), whose scan inputs first get
# nets of their own
gate_enable_guard_split_scan
gate_enable_guard_begin
repair_timing_helper -hold
gate_enable_guard_end
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree "after repair"
report_hold_buffers
report_port_registers $core_clock_nets "Port registers after repair"
report_wns
report_tns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
puts "CTS: wrote 4_1_cts.odb"
