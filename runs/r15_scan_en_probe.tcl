# Run 15 only: paths from scan_en in shift mode under one SDC, on a database with its clock tree
# The SDC comes after the parasitics, since its port budgets take the mean register arrival
# Run through the flow's 'run' target, with PROBE_DB, PROBE_SDC and PROBE_CORNER (SS or FF) set

set lists {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach file [concat $::env([dict get $lists $::env(PROBE_CORNER)]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
source $::env(PROBE_SDC)

# Case analysis on the port, then the worst setup and hold path from it
set port [get_ports scan_en]
puts "PROBE scan_en case [sta::pin_case_logic_value [sta::get_port_pin_error port $port]]"
foreach kind {max min} {
    puts "PROBE scan_en $kind paths"
    report_checks -from $port -path_delay $kind -format end -group_path_count 3
}
report_checks -from $port -path_delay min -fields {fanout} -digits 2

# Loads on mgmt_clk
puts "PROBE scan_en to mgmt_clk registers"
report_checks -from $port -to [get_clocks mgmt_clk] -path_delay min_max -format end
