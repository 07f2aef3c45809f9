# Macro placement by the floorplan's columns

source [file join [file dirname [info script]] plan.tcl]

set columns [strip_columns]
set south [dict get $columns south]
set height [macro_size 1]

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_leaf_sram_p([0-7])_b([01])[./]u_macro$} $name -> peer bank]} {
        lassign [dict get $columns p$peer] x orientation
        set y [expr {$south + $bank * ($height + $::env(SRAM_STACK_GAP))}]
    } elseif {[regexp {^u_window_sram_([01])[./]u_macro$} $name -> window]} {
        lassign [dict get $columns window$window] x orientation
        set y $south
    } else {
        error "macro $name has no place in the floorplan"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr placed
    puts [format "  %-28s %-2s at %8.3f %8.3f" $name $orientation $x $y]
}
puts "Placed $placed macros"
