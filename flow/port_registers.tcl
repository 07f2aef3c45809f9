# Port registers and their clock arrivals, for the tree and the physical ECO

proc clocked_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Timing pins by database pin, for the given pin names
# They are taken in one search, since looking up an escaped name pin by pin scans the design.
proc sta_pins {patterns} {
    set table [dict create]
    foreach pin [get_pins -hierarchical $patterns] {
        dict set table [sta::sta_to_db_pin $pin] $pin
    }
    return $table
}

# Late arrival at the slow corner, about 5% over sign-off's midway figure
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Late clock arrival of every register on the given clock nets, by instance name
proc register_arrivals {domain_nets} {
    set arrivals [dict create]
    dict for {iterm pin} [sta_pins */CLK] {
        set inst [$iterm getInst]
        if {![clocked_register $inst] || [$iterm getNet] eq "NULL" || \
                ![dict exists $domain_nets [[$iterm getNet] getName]]} {
            continue
        }
        dict set arrivals [$inst getName] [late_arrival $pin]
    }
    return $arrivals
}

proc mean_of {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# Registers reached from each rx_, tx_ and scan data port through buffers and logic, by instance name
proc port_registers {domain_nets} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match rx_* $name] && ![string match tx_* $name] && ![string match scan_in* $name] && \
                ![string match scan_out* $name]} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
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
                if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
                    continue
                }
                if {[clocked_register $inst]} {
                    dict set found [$inst getName] $inst
                } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    foreach other [$inst getITerms] {
                        if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
                            lappend queue [$other getNet]
                        }
                    }
                }
            }
        }
    }
    foreach name [dict keys $found] {
        set net [[[dict get $found $name] findITerm CLK] getNet]
        if {$net eq "NULL" || ![dict exists $domain_nets [$net getName]]} {
            dict unset found $name
        }
    }
    return $found
}

# Root of a tree net's name: the tap or clock gate net that the builder grew it from
proc clock_branch {net_name} {
    if {[regexp {^clknet_(?:leaf_)?[0-9]+(?:_[0-9]+)*_(.*)$} $net_name -> root]} {
        return $root
    }
    return $net_name
}

# Port registers to the mean
# A port register whose clock arrives more than limit ps from the mean register arrival moves to
# another net of its own branch (the same tap or clock gate), driven from within radius um, whose
# arrival brings it nearest the mean. A net takes at most four such registers, so that its own
# edge stays sharp. Returns the moves as {register old_net new_net}.
proc balance_port_registers {domain_nets limit radius_um label} {
    set block [ord::get_db_block]
    set radius [expr {$radius_um * [$block getDbUnitsPerMicron]}]
    set arrivals [register_arrivals $domain_nets]
    set mean [mean_of [dict values $arrivals]]
    set registers [port_registers $domain_nets]

    set outputs [sta_pins {*/Y */GCLK}]
    set branch_nets [dict create]
    foreach name [dict keys $domain_nets] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $outputs $iterm]} {
                dict lappend branch_nets [clock_branch $name] [list $net [$iterm getInst] \
                    [late_arrival [dict get $outputs $iterm]]]
            }
        }
    }

    set moves {}
    set over 0
    set targets [dict create]
    foreach name [dict keys $registers] {
        set inst [dict get $registers $name]
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        set arrival [dict get $arrivals $name]
        if {abs($arrival - $mean) <= $limit} {
            continue
        }
        incr over
        set driver_arrival {}
        foreach entry [dict get $branch_nets [clock_branch [$net getName]]] {
            if {[lindex $entry 0] eq $net} {
                set driver_arrival [lindex $entry 2]
            }
        }
        if {$driver_arrival eq {}} {
            puts [format "%s: port register %s (%.1f ps from the mean) has no driven clock net and stays" $label \
                $name [expr {$arrival - $mean}]]
            continue
        }
        set wire [expr {$arrival - $driver_arrival}]
        lassign [$inst getLocation] x y
        set best NULL
        set best_error [expr {abs($arrival - $mean)}]
        foreach entry [dict get $branch_nets [clock_branch [$net getName]]] {
            lassign $entry candidate driver candidate_arrival
            lassign [$driver getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) > $radius || \
                    ([dict exists $targets $candidate] && [dict get $targets $candidate] >= 4)} {
                continue
            }
            set error [expr {abs($candidate_arrival + $wire - $mean)}]
            if {$error < $best_error - 5.0} {
                set best $candidate
                set best_error $error
            }
        }
        if {$best eq "NULL"} {
            puts [format "%s: port register %s (%.1f ps from the mean) finds no better net nearby and stays" $label \
                $name [expr {$arrival - $mean}]]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend moves [list $name [$net getName] [$best getName]]
        dict incr targets $best
        puts [format "%s: port register %s from %s (%.1f ps from the mean) to %s (about %.1f ps from it)" $label \
            $name [$net getName] [expr {$arrival - $mean}] [$best getName] $best_error]
    }
    puts [format "%s: %d port registers, mean register arrival %.1f ps, %d beyond %.1f ps, %d moved" $label \
        [dict size $registers] $mean $over $limit [llength $moves]]
    return $moves
}

# Spread of the port registers' arrivals against the mean register arrival
proc report_port_registers {domain_nets label} {
    set arrivals [register_arrivals $domain_nets]
    set mean [mean_of [dict values $arrivals]]
    set offsets {}
    foreach name [dict keys [port_registers $domain_nets]] {
        lappend offsets [expr {[dict get $arrivals $name] - $mean}]
    }
    set offsets [lsort -real $offsets]
    puts [format "%s: %d port registers from %+.1f to %+.1f ps of the mean late arrival %.1f ps" $label \
        [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean]
}

# Late branch for early port registers
# A clock gate with at least count port registers behind it, which arrive on average more than limit
# ps before the mean register arrival, gets a buffer on its output, ahead of the tree that the
# builder grew under it. The gate keeps its place, and the buffer stands beside it. Returns the
# gates given a buffer.
proc delay_early_gates {domain_nets limit count master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set arrivals [register_arrivals $domain_nets]
    set mean [mean_of [dict values $arrivals]]
    set offsets [dict create]
    foreach name [dict keys [port_registers $domain_nets]] {
        set root [clock_branch [[[[$block findInst $name] findITerm CLK] getNet] getName]]
        dict lappend offsets $root [expr {[dict get $arrivals $name] - $mean}]
    }
    set delayed {}
    dict for {root values} $offsets {
        set net [$block findNet $root]
        if {$net eq "NULL"} {
            continue
        }
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        set offset [mean_of $values]
        if {$gate eq "NULL" || [llength $values] < $count || $offset >= -$limit} {
            continue
        }
        set buffer [odb::dbInst_create $block $master "[$gate getName]_late"]
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block "[$gate getName]_late_in"]
        $gate_net setSigType CLOCK
        set output [$gate findITerm GCLK]
        $output disconnect
        $output connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $net
        lappend delayed [$gate getName]
        puts [format "Port registers: %d behind %s arrive %.1f ps early on average, a %s follows the gate" \
            [llength $values] [$gate getName] [expr {-$offset}] $master_name]
    }
    return $delayed
}
