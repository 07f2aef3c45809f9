# Constraints of one sign-off mode (VIEWS_MODE), resolved on the final layout

source [file dirname [info script]]/views_liberty.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
    read_corner_liberty $corner 1
}
read_db $::env(RESULTS_DIR)/6_final.odb

# A read without -corner annotates the first corner only
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(VIEWS_DIR)/sardonyx_are_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival at every corner, so all
# three are loaded, and the SDC names that register's clock pin as the reference.
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_DIR)/sardonyx_are_$::env(VIEWS_MODE).sdc
