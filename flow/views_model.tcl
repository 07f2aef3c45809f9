# Liberty timing model of the block in one sign-off mode and corner (VIEWS_MODE, VIEWS_CORNER)

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# The corner alone
# With several corners loaded, a fast view takes the slow corner's clock-to-output and hides hold
# misses at the top.
source [file dirname [info script]]/views_liberty.tcl
read_corner_liberty $corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/sardonyx_are_$corner.spef

# Mode's constraints without drivers
# write_timing_model counts a port's driving cell into every arc from it, the clock port's included,
# so the top would read hold from the model better than flat timing. The resolved SDC is read without
# its set_driving_cell commands, and the top's own drivers then count once.
set source [open $::env(VIEWS_DIR)/sardonyx_are_$mode.sdc]
set model_sdc $::env(OBJECTS_DIR)/sardonyx_are_${mode}_${corner}_model.sdc
set kept [open $model_sdc w]
set command ""
set drivers 0
while {[gets $source line] >= 0} {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr drivers
    } else {
        puts -nonewline $kept $command
    }
    set command ""
}
close $source
close $kept
puts "VIEWS: $drivers set_driving_cell commands left out of the $mode constraints"
read_sdc $model_sdc

write_timing_model -library_name sardonyx_are_${mode}_$corner -cell_name sardonyx_are \
    $::env(VIEWS_DIR)/sardonyx_are_${mode}_$corner.lib
