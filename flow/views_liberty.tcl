# Cell Liberty of one sign-off corner for the view sessions

# An ICG whose SE or ENA is held at 1 passes no rising edge in OpenSTA, because the condition of its
# falling-only arc disables the default arc, so the registers behind a gate that a mode holds open
# would lose their clock. We read a copy of each file with that condition removed, as sign-off does.
proc read_corner_liberty {corner {as_corner 0}} {
    set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
    if {![dict exists $lists $corner]} {
        error "VIEWS: corner $corner is none of [dict keys $lists]"
    }
    set options [expr {$as_corner ? [list -corner $corner] : {}}]
    set folder $::env(OBJECTS_DIR)/views_liberty
    file mkdir $folder
    suppress_message STA 1212
    foreach file [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
        if {[file extension $file] eq ".lib"} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
            if {[regsub -all $gate_condition $text {\1} text]} {
                set file $folder/[file tail $file]
                set channel [open $file.[pid] w]
                puts -nonewline $channel $text
                close $channel
                file rename -force $file.[pid] $file
            }
        }
        read_liberty {*}$options $file
    }
}
