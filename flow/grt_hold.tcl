# Hold repair at global routing, in a session with both corners
#
# Global routing's own session (the flow's stage, with the slow corner alone: flow/flow.mk) routes,
# repairs slew, capacitance and setup on the routed estimate, and repairs hold as the slow corner
# sees it. Hold at the fast corner is repaired here on that session's database, whose global routes
# it reads back, and the nets that the repair changes are routed again incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_setup.odb 5_1_grt_setup.sdc
if {![grt::have_routes]} {
    error "GRT: 5_1_grt_setup.odb holds no global routes"
}
# Layer adjustments and repair margins of the stage
source [file join [file dirname [info script]] grt_pre.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Scan links between clock taps repair with more margin (flow/cross_tap_hold.tcl)
source [file join [file dirname [info script]] cross_tap_hold.tcl]
cross_tap_hold_begin

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
estimate_parasitics -global_routing
cross_tap_hold_end
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "GRT: wrote 5_1_grt.odb"
