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
set moves {}

# Port registers far from the mean clock arrival
# Sign-off holds every register at a port to the mean register arrival. One whose clock arrives
# more than ECO_PORT_SKEW_PS away moves to another net of its own branch (the same tap or clock
# gate), driven from within ECO_PORT_RADIUS_UM, whose arrival brings it nearest the mean. A net
# takes at most four such registers, so that its own edge stays sharp. Arrivals are the late ones
# at the slow corner, about 5% over sign-off's midway figure.
set port_skew_limit [eco_setting ECO_PORT_SKEW_PS 44]
set port_radius [expr {[eco_setting ECO_PORT_RADIUS_UM 30] * [$block getDbUnitsPerMicron]}]
source [file join [file dirname [info script]] clock_nets.tcl]
set clk_nets [clock_domain_nets clk]

proc clock_branch {net_name} {
    if {[regexp {^clknet_(?:leaf_)?[0-9]+(?:_[0-9]+)*_(.*)$} $net_name -> root]} {
        return $root
    }
    return $net_name
}
proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "ECO: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

set sum 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $clk_nets [[$iterm getNet] getName]]} {
        continue
    }
    set sum [expr {$sum + [late_arrival [iterm_pin $iterm]]}]
    incr count
}
set mean [expr {$sum / $count}]

# Registers at the ports: through buffers and logic from each input, and back from each output
proc clocked_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match rx_* $name] && ![string match tx_* $name] && ![string match scan_in* $name] && \
            ![string match scan_out* $name]} {
        continue
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                if {[clocked_register $inst]} {
                    dict set port_registers [$inst getName] $inst
                } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[clocked_register $inst]} {
                    dict set port_registers [$inst getName] $inst
                } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend queue [$input getNet]
                        }
                    }
                }
            }
        }
    }
}
foreach name [dict keys $port_registers] {
    set net [[[dict get $port_registers $name] findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $clk_nets [$net getName]]} {
        dict unset port_registers $name
    }
}

# Clock nets of each branch, with their drivers
set branch_nets [dict create]
foreach name [dict keys $clk_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend branch_nets [clock_branch $name] [list $net [$iterm getInst] \
                [late_arrival [iterm_pin $iterm]]]
        }
    }
}

set port_moves 0
set port_over 0
set port_targets [dict create]
foreach name [dict keys $port_registers] {
    set inst [dict get $port_registers $name]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set arrival [late_arrival [iterm_pin $iterm]]
    if {abs($arrival - $mean) <= $port_skew_limit} {
        continue
    }
    incr port_over
    set driver_arrival {}
    foreach entry [dict get $branch_nets [clock_branch [$net getName]]] {
        if {[lindex $entry 0] eq $net} {
            set driver_arrival [lindex $entry 2]
        }
    }
    if {$driver_arrival eq {}} {
        puts [format "ECO: port register %s (%.1f ps from the mean) has no driven clock net and stays" $name [expr {$arrival - $mean}]]
        continue
    }
    set wire [expr {$arrival - $driver_arrival}]
    lassign [$inst getLocation] x y
    set best NULL
    set best_error [expr {abs($arrival - $mean)}]
    foreach entry [dict get $branch_nets [clock_branch [$net getName]]] {
        lassign $entry candidate driver candidate_arrival
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $port_radius || \
                ([dict exists $port_targets $candidate] && [dict get $port_targets $candidate] >= 4)} {
            continue
        }
        set error [expr {abs($candidate_arrival + $wire - $mean)}]
        if {$error < $best_error - 5.0} {
            set best $candidate
            set best_error $error
        }
    }
    if {$best eq "NULL"} {
        puts [format "ECO: port register %s (%.1f ps from the mean) finds no better net nearby and stays" $name [expr {$arrival - $mean}]]
        continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moves [list [$inst getName] [$net getName] [$best getName]]
    dict incr port_targets $best
    incr port_moves
    puts [format "ECO: port register %s from %s (%.1f ps from the mean) to %s (about %.1f ps from it)" $name \
        [$net getName] [expr {$arrival - $mean}] [$best getName] $best_error]
}
puts [format "ECO: %d port registers, mean register arrival %.1f ps, %d beyond %.1f ps, %d moved" \
    [dict size $port_registers] $mean $port_over $port_skew_limit $port_moves]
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
