# Run 15 only: the clock gate enable guard (flow/gate_enable_guard.tcl) tried on run 15's global routing database
# Takes out the three hold buffers that the hold repairs put between tx_ready's NOR2 and AO21, repairs hold again
# with the guard, and reports the egress pin gate's enable and the worst setup and hold
# Run through the flow's 'run' target with RESULTS_DIR naming a folder that holds run 15's 5_1_grt.odb and .sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file dirname [info script]]/../flow/grt_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file dirname [info script]]/../flow/gate_enable_guard.tcl
set ena [get_pins u_formatter.u_egress_stage.u_pin_gate.u_icg/ENA]
proc show {label} {
  puts "TRIAL $label: pin gate ENA setup [gate_enable_guard_slack $::ena], tx_count1 hold [get_property [lindex [find_timing_paths -to [get_pins {u_formatter.u_egress_stage.tx_count[1]$_SDFFE_PN0P_/D}] -path_delay min] 0] slack], worst setup [sta::worst_slack -max] hold [sta::worst_slack -min] over [sta::endpoint_violation_count min]"
}
show "as routed"
global_route -start_incremental
set names {hold15814 hold15819 hold15815}
if {[llength [get_cells $names]] != 3} { error "hold buffers not found" }
remove_buffers {*}$names
if {[llength [get_cells -quiet $names]] != 0} { error "hold buffers still there" }
puts "TRIAL buffers now [llength [get_cells -quiet -filter {ref_name =~ BUF*}]]"
estimate_parasitics -global_routing
show "three hold buffers removed"
gate_enable_guard_begin
repair_timing -setup_margin 30 -hold_margin 15 -repair_tns 100 -hold -verbose
gate_enable_guard_end
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
show "after guarded hold repair"
report_checks -through $ena -path_delay max -format full -digits 1
report_checks -to [get_pins {u_formatter.u_egress_stage.tx_count[1]$_SDFFE_PN0P_/D}] -path_delay min -format full -digits 1
