# Clock moves on the routed database
#
# Registers whose clock sign-off would judge too early, too late or too slow are hung on another
# net of their own branch, on the extracted wires of the router's database. The moves are written
# to 5_2_eco_clock_moves.txt, and the physical repair (flow/eco_repair.tcl) routes the nets they
# touch. They come in a session of their own, since the resizer refuses parasitics that changed
# under it in the same session (EST-0104).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# One read for each corner: a read without -corner annotates the first corner only, and the fast
# corner then times on other parasitics (on run 8's database, scan_in[6]'s hold path read -7.80 ps
# at the fast corner after one read and -10.56 ps after a read for each corner).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
}

proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc eco_report {label} {
    puts "ECO $label: setup worst slack [sta::worst_slack -max] ps over\
        [sta::endpoint_violation_count max] endpoints,\
        hold worst slack [sta::worst_slack -min] ps over [sta::endpoint_violation_count min] endpoints"
}
eco_report "before clock moves"
set clock_slew_limit [eco_setting ECO_CLOCK_SLEW_PS 55]


# Port registers far from the mean clock arrival
# Sign-off holds every register at a port to the mean register arrival. One whose late clock
# arrival at the slow corner lies more than ECO_PORT_SKEW_PS from the mean moves to another net
# of its own branch driven from within ECO_PORT_RADIUS_UM.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set moves [balance_port_registers [clock_domain_nets clk] [eco_setting ECO_PORT_SKEW_PS 44] \
    [eco_setting ECO_PORT_RADIUS_UM 30] "ECO"]
eco_report "after port register moves"

# Clock pins with slow edges
# Placement repair moved a few registers far from the leaf buffer that the tree gave them. Each
# such register moves to the leaf net of the same gated or free branch whose buffer is nearest.
proc leaf_root {net_name} {
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} $net_name -> root]} {
        return $root
    }
    return {}
}
set leaf_drivers [dict create]
foreach net [$block getNets] {
    set root [leaf_root [$net getName]]
    if {$root eq {}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaf_drivers $root [list $net [$iterm getInst]]
        }
    }
}
set clock_moves 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} {
        continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no database pin for $name"
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        puts [format "ECO: clock gate %s (%.1f ps) stays, since moving it would move its whole branch" $name $slew]
        continue
    }
    set root [leaf_root [$net getName]]
    if {$root eq {} || ![dict exists $leaf_drivers $root]} {
        puts "ECO: $name ($slew ps) is on [$net getName], not a leaf net, and stays"
        continue
    }
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e30
    foreach entry [dict get $leaf_drivers $root] {
        lassign $entry leaf driver
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq $net} {
        puts "ECO: $name ($slew ps) is already on the nearest leaf net and stays"
        continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moves [list [$inst getName] [$net getName] [$best getName]]
    incr clock_moves
    puts [format "ECO: %s (%.1f ps) from %s to %s, whose buffer is %.1f um away" $name $slew \
        [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO: $clock_moves registers moved to a nearer leaf net"

eco_report "after clock moves"
set file [open $::env(RESULTS_DIR)/5_2_eco_clock_moves.txt w]
foreach move $moves {
    puts $file $move
}
close $file
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_clock.odb
puts "ECO: wrote 5_2_eco_clock.odb"
