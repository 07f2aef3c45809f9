# Placement figures at the slow corner in functional mode, and the layout picture

read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Cells, area and Vt
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.0f um2, macros %.0f um2, taps %.0f um2" $cells $cell_area $macro_area $tap_area]
puts [format "utilization %.1f%% of the %.0f um2 core" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] $core_area]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Timing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end

# Failing endpoints by the unit that starts and ends them
# A path lists its pins from the end back to the clock source. It starts at the last register
# clock pin on that list, or at its input port.
proc path_start {path} {
    set start ""
    foreach pin [lrange [$path pins] 1 end] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            if {$name ni {clk mgmt_clk}} {
                set start $name
            }
        } elseif {[lindex [split $name /] end] in {CLK clk}} {
            set cell [get_cells -of_objects $pin]
            if {![string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} {
                set start [get_full_name $cell]
            }
        }
    }
    return $start
}

# Top-level instance of a name, or the port
proc unit_of {name} {
    if {[string first . $name] > 0} {
        return [lindex [split $name .] 0]
    }
    if {[llength [get_ports -quiet $name]]} {
        return $name
    }
    return (top)
}

set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set from [unit_of [path_start [$path_end path]]]
    set to [unit_of [get_full_name [$path_end pin]]]
    set key "$from -> $to"
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $units $key]} {
        lassign [dict get $units $key] count worst
        dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set units $key [list 1 $slack]
    }
}
puts "Failing endpoints by unit, start -> end: count, worst slack"
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
    puts [format "  %-50s %6d %9.1f" $key {*}$value]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1

# Picture, with the supply mesh hidden and placement density shown
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(WORK_HOME)/place.png
