# Timing and cells on global routing's parasitics, both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing

set cells 0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
puts "Global routing: $cells cells without taps and SRAMs, $hold_cells of them hold cells"
puts "Global routing: setup worst slack [sta::worst_slack -max] ps over [sta::endpoint_violation_count max] endpoints"
puts "Global routing: hold worst slack [sta::worst_slack -min] ps over [sta::endpoint_violation_count min] endpoints"
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 5 -format end
