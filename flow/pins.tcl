# Pin placement on the long edges, M5 and M7 only

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / $dbu}]
set columns [strip_columns]
set width [macro_size 0]

# Port names of one group, bus bits in index order
proc port_group {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
                unset -nocomplain index
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Spread a group evenly over one edge span, alternating M5 and M7 and snapping each pin to a
# track of its layer. The pins stay 0.2 um long, clear of the rails' stacked vias in the margin.
proc place_group {names edge left right} {
    upvar die_top die_top
    set count [llength $names]
    set step [expr {($right - $left) / $count}]
    if {$step < 0.1} {
        error "[lindex $names 0] group needs [expr {0.1 * $count}] um and has [expr {$right - $left}]"
    }
    set y [expr {$edge eq "north" ? $die_top - 0.1 : 0.1}]
    set index 0
    foreach name $names {
        set x [expr {$left + ($index + 0.5) * $step}]
        if {$index % 2 == 0} {
            set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
            place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2}
        } else {
            set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
            place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.2}
        }
        incr index
    }
    puts [format "  %-4d pins on the %s edge from %.1f to %.1f um, from %s" $count $edge $left $right [lindex $names 0]]
}

# Ingress and credits over the center column
set center_left [lindex [dict get $columns window0] 0]
set center_right [expr {[lindex [dict get $columns window1] 0] + $width}]
place_group [port_group {rx_valid rx_peer* rx_keep* rx_last rx_eol rx_data* rx_credit*}] north $center_left $center_right

# Egress under the formatter channel
set formatter_left [expr {[lindex [dict get $columns window0] 0] + $width}]
set formatter_right [lindex [dict get $columns window1] 0]
place_group [port_group {tx_valid tx_ready tx_dense tx_end tx_count* tx_group* tx_data*}] south $formatter_left $formatter_right

# West end, clocks and register port on the north edge and scan on the south edge
set west_right [expr {$core_left + $::env(WEST_END_WIDTH)}]
place_group [port_group {clk rst_n mgmt_clk mgmt_rst_n mgmt_req mgmt_we mgmt_addr* mgmt_wdata* mgmt_ack mgmt_rdata*}] north 1.0 $west_right
place_group [port_group {scan_en scan_in* scan_out*}] south 1.0 $west_right

# Every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edges"
    }
}
