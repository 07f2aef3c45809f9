# Timing of the ECO revision on its final wires, and the change list

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set lines {}
foreach corner $::env(CORNERS) {
    lappend lines [format "%-5s setup worst slack %8.2f ps, hold worst slack %8.2f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
lappend lines "Setup endpoints under zero [sta::endpoint_violation_count max],\
    hold endpoints under zero [sta::endpoint_violation_count min]"
set paths [find_timing_paths -to [get_pins u_combine.carry_sum*/D] -path_delay max -sort_by_slack]
set path [lindex $paths 0]
lappend lines [format "Carry loop worst setup slack %.2f ps at %s" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path pin]]]

set file [open $::env(REPORTS_DIR)/5_2_late_change.txt]
set changes [read $file]
close $file

# Cells that the flavor repair after the route swapped (eco/eco.mk): the same name in the routed
# database with another master
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/5_2_late_routed.odb
set routed_block [[$routed_db getChip] getBlock]
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set before [$routed_block findInst [$inst getName]]
    if {$before ne "NULL" && [[$before getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend swaps "  [$inst getName] [[$before getMaster] getName] -> [[$inst getMaster] getName]"
    }
}
odb::dbDatabase_destroy $routed_db
append changes "Flavor swaps after the route [llength $swaps]\n"
foreach line [lsort $swaps] {
    append changes "$line\n"
}
set file [open $::env(RESULTS_DIR)/late_change_report.txt w]
puts $file "Timing on the final wires"
foreach line $lines {
    puts $file "  $line"
    puts "ECO: $line"
}
puts $file ""
puts -nonewline $file $changes
close $file
puts "ECO: wrote late_change_report.txt"
