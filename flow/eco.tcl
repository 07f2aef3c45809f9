# Timing ECO on the routed database, by threshold voltage alone
#
# Reads the router's database, or the physical repair's (ECO_INPUT_DB), times it on wires extracted
# with the platform's OpenRCX rules (ECO_INPUT_SPEF, flow/eco_extract.tcl, a session of its own) at
# the slow and fast corners, and mends the last setup and hold misses by swapping cells between the R,
# L and SL flavors. The flavors of an ASAP7 cell share one footprint and pin layout, so no wire
# moves and the routing stays as the router left it: only the implant layers of the swapped cells
# change.
#
# Hold: each path under the hold margin at the fast corner gets its cell with the most setup slack
# (at least ECO_SETUP_GUARD_PS) one flavor slower, or its launching register if it has no such cell
# (at least ECO_REGISTER_SETUP_GUARD_PS at the register's output). Setup: each path under zero at the slow corner
# gets its slowest cell with at least ECO_HOLD_GUARD_PS of hold slack one flavor faster, while SL
# cells stay under ECO_SLVT_SHARE of the cells. Passes repeat until none is left or none moves, and a
# pass that leaves the other check with more endpoints under zero or a worse worst slack is taken back
# and tried again one swap at a time.
# Registers keep their flavor, except the launching register of a hold path that has no other cell to
# slow (a scan hop from one register's output to the next one's scan input). Clock tree cells keep
# theirs, except the buffers that a first pass swaps one flavor faster where a register clock pin is over
# ECO_CLOCK_SLEW_PS at the slow corner, and those that the next pass swaps to bring port registers
# nearer the mean clock arrival. Last, each driver of a pin over the slew limit less ECO_SLEW_MARGIN_PS at the slow corner goes
# one flavor faster, with the same hold guard. The log gives slack before and after.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set hold_margin [eco_setting HOLD_SLACK_MARGIN 0]
set setup_guard [eco_setting ECO_SETUP_GUARD_PS 60]
set hold_guard [eco_setting ECO_HOLD_GUARD_PS 20]
set slvt_share [eco_setting ECO_SLVT_SHARE 0.25]
set max_passes [eco_setting ECO_PASSES 12]
set register_setup_guard [eco_setting ECO_REGISTER_SETUP_GUARD_PS 20]
set slew_limit [eco_setting ECO_SLEW_LIMIT_PS 320]
set slew_margin [eco_setting ECO_SLEW_MARGIN_PS 20]
set clock_slew_limit [eco_setting ECO_CLOCK_SLEW_PS 60]

# Parasitics of the routed wires, extracted in a session of its own (flow/eco_extract.tcl): this
# session writes the database, and extraction would drop the router's patch wires from it.
# One read for each corner: a read without -corner annotates the first corner only, and the fast
# corner then times on other parasitics (on run 8's database, scan_in[6]'s hold path read -7.80 ps
# at the fast corner after one read and -10.56 ps after a read for each corner).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT_SPEF)
}

proc eco_report {label} {
    puts "ECO $label: setup worst slack [sta::worst_slack -max] ps over\
        [sta::endpoint_violation_count max] endpoints under zero,\
        hold worst slack [sta::worst_slack -min] ps over [sta::endpoint_violation_count min] endpoints"
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}

# Flavor of a master: its name without the flavor, and the flavor
proc eco_flavor {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
        return [list $stem $flavor]
    }
    return {}
}

# Cells that may change flavor: combinational standard cells off the clock tree
proc eco_swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[llength [eco_flavor [$master getName]]] == 0 || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# The database keeps the brackets of a flattened name escaped, and the timer's full names have them
# bare, so a database name serves as the timer's pattern for the same pin.

# Registers that may change flavor: flops off the clock gates
proc eco_register_swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
    }
    return [expr {[llength [eco_flavor [$master getName]]] > 0}]
}

# Worst setup slack over a cell's output pins
proc eco_output_setup_slack {inst} {
    set worst {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# The same cell one flavor slower or faster, if the kit has it with the same footprint
proc eco_neighbor_master {inst direction} {
    set master [$inst getMaster]
    lassign [eco_flavor [$master getName]] stem flavor
    set order {SL L R}
    set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    set other [$::db findMaster "$stem[lindex $order $index]"]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    return $other
}

proc eco_swap {inst master} {
    set from [[$inst getMaster] getName]
    replace_cell [$inst getName] [$master getName]
    incr ::eco_swaps($from>[$master getName])
    lappend ::eco_pass_swaps [list [$inst getName] $from [$master getName]]
}

# A pass stands only if it leaves the other check no worse: no more endpoints under zero and no worse
# worst slack. The guards read each pin's slack over all corners as the timer gives it. A pass that
# costs the other side is taken back whole and then tried again one swap at a time, each swap kept
# only if the other check stays no worse than before the pass. On run 13's routed database the second
# to fourth hold passes were taken back for one setup path at -6.32 ps; tried again so, they kept 46 of
# 47, 12 of 13 and 6 of 7 swaps.
proc eco_guard_holds {others before} {
    foreach other $others {count worst} $before {
        if {[sta::endpoint_violation_count $other] > $count || [sta::worst_slack -$other] < $worst - 0.01} {
            return 0
        }
    }
    return 1
}
proc eco_guarded {pass others} {
    set before {}
    foreach other $others {
        lappend before [sta::endpoint_violation_count $other] [sta::worst_slack -$other]
    }
    set ::eco_pass_swaps {}
    set moved [$pass]
    if {$moved == 0 || [eco_guard_holds $others $before]} {
        return $moved
    }
    set swaps $::eco_pass_swaps
    foreach other $others {
        puts "ECO: $pass taken back: $other endpoints under zero\
            [sta::endpoint_violation_count $other], worst [sta::worst_slack -$other] ps"
    }
    foreach swap [lreverse $swaps] {
        lassign $swap name from to
        replace_cell $name $from
        incr ::eco_swaps($from>$to) -1
    }
    set kept 0
    foreach swap $swaps {
        lassign $swap name from to
        replace_cell $name $to
        if {[eco_guard_holds $others $before]} {
            incr ::eco_swaps($from>$to)
            incr kept
        } else {
            replace_cell $name $from
        }
    }
    puts "ECO: $pass tried again one swap at a time: $kept of [llength $swaps] swaps kept"
    return $kept
}

proc eco_slvt_count {} {
    set count 0
    set total 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return [list $count $total]
}

# Output pins of the swappable cells on each path under a slack, with the worst setup and hold
# slack through each pin. The paths give only names: a slack read while paths are held would
# update the timing graph under them, and a swap would too.
proc eco_candidates {min_max slack_max} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max $slack_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        # Cells are taken by their database pins, since a timing name with brackets does not find its
        # instance in the database
        # The path's pins run from the endpoint back to the clock source, so the launching register is
        # taken from the startpoint: on run 13 a scan hop through two repeaters otherwise found its
        # repeaters first and no launching register, and the hop stayed at -7.16 ps.
        set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
        set start_inst [expr {$start eq "NULL" ? {} : [[$start getInst] getName]}]
        set pins {}
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [get_property $pin direction] eq "output"} {
                lappend pins [list [get_full_name $pin] [[$iterm getInst] getName]]
            }
        }
        lappend paths [list $start_inst $pins]
    }
    # Each path gives its swappable cells and its launching register, if it starts at one
    set candidates {}
    foreach path $paths {
        lassign $path start_inst pins
        set cells {}
        set launch {}
        if {$start_inst ne {}} {
            set inst [$::block findInst $start_inst]
            if {$inst ne "NULL" && [eco_register_swappable $inst]} {
                set launch [$inst getName]
            }
        }
        foreach entry $pins {
            lassign $entry pin_name inst_name
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            if {![eco_swappable $inst]} {
                continue
            }
            set pin [get_pins $pin_name]
            lappend cells [list [$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]]
        }
        lappend candidates [list $cells $launch]
    }
    return $candidates
}

proc eco_hold_pass {} {
    set moved 0
    set touched [dict create]
    set candidates [eco_candidates min $::hold_margin]
    foreach candidate $candidates {
        lassign $candidate cells launch
        set best NULL
        set best_slack $::setup_guard
        foreach cell $cells {
            lassign $cell name setup hold
            set inst [$::block findInst $name]
            if {[dict exists $touched $name] || [eco_neighbor_master $inst slower] eq "NULL"} {
                continue
            }
            if {[string is double -strict $setup] && $setup > $best_slack} {
                set best $inst
                set best_slack $setup
            }
        }
        # A scan hop has no cell between the registers, or only repeaters already at the slowest
        # flavor, so its launching register slows instead
        if {$best eq "NULL" && $launch ne {} && ![dict exists $touched $launch]} {
            set inst [$::block findInst $launch]
            set setup [eco_output_setup_slack $inst]
            if {[eco_neighbor_master $inst slower] ne "NULL" && [string is double -strict $setup] \
                    && $setup > $::register_setup_guard} {
                set best $inst
                incr ::eco_register_swaps
                if {![dict exists $::eco_register_from $launch]} {
                    dict set ::eco_register_from $launch [[$inst getMaster] getName]
                }
                puts [format "ECO hold pass: launching register %s one flavor slower, setup slack %.1f ps" $launch $setup]
            }
        }
        if {$best ne "NULL"} {
            dict set touched [$best getName] 1
            eco_swap $best [eco_neighbor_master $best slower]
            incr moved
        }
    }
    puts "ECO hold pass: [llength $candidates] endpoints under $::hold_margin ps, $moved cells one flavor slower"
    return $moved
}

proc eco_setup_pass {} {
    set moved 0
    set touched [dict create]
    lassign [eco_slvt_count] slvt total
    set candidates [eco_candidates max 0]
    foreach candidate $candidates {
        set cells [lindex $candidate 0]
        set best NULL
        set best_rank -1
        foreach cell $cells {
            lassign $cell name setup hold
            set inst [$::block findInst $name]
            set other [eco_neighbor_master $inst faster]
            if {[dict exists $touched $name] || $other eq "NULL"} {
                continue
            }
            if {[string match *_SL [$other getName]] && $slvt + 1 > $::slvt_share * $total} {
                continue
            }
            if {![string is double -strict $hold] || $hold < $::hold_guard} {
                continue
            }
            # Slowest flavor first
            set rank [lsearch {SL L R} [lindex [eco_flavor [[$inst getMaster] getName]] 1]]
            if {$rank > $best_rank} {
                set best $inst
                set best_rank $rank
            }
        }
        if {$best ne "NULL"} {
            set other [eco_neighbor_master $best faster]
            if {[string match *_SL [$other getName]]} {
                incr slvt
            }
            dict set touched [$best getName] 1
            eco_swap $best $other
            incr moved
        }
    }
    puts "ECO setup pass: [llength $candidates] endpoints under 0 ps, $moved cells one flavor faster"
    return $moved
}

# Drivers of pins over the slew limit less the margin, at the slow corner
# The limit is tightened in this session only, to list the pins near it. The session writes no constraints.
proc eco_slew_pass {} {
    set_max_transition [expr {$::slew_limit - $::slew_margin}] [current_design]
    with_output_to_variable report {
        report_check_types -max_slew -violators -corner [lindex $::env(CORNERS) 0]
    }
    set moved 0
    set pins 0
    set touched [dict create]
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        incr pins
        # Ports and pins of cells that have no flavor are left
        set iterm [$::block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$::block findITerm [string map {[ {\[} ] {\]}} $pin_name]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_pin [$driver getName]/[[$iterm getMTerm] getName]
            }
        }
        if {$driver eq "NULL" || [dict exists $touched [$driver getName]] || ![eco_swappable $driver]} {
            continue
        }
        set other [eco_neighbor_master $driver faster]
        if {$other eq "NULL"} {
            continue
        }
        set hold [get_property [get_pins $driver_pin] slack_min]
        if {![string is double -strict $hold] || $hold < $::hold_guard} {
            continue
        }
        dict set touched [$driver getName] 1
        eco_swap $driver $other
        incr moved
    }
    puts "ECO slew pass: $pins pins over [expr {$::slew_limit - $::slew_margin}] ps, $moved drivers one flavor faster"
    return $moved
}

# Register clock pins over the clock slew limit
# Sign-off holds the slew at register clock pins to 60 ps at TT, and this session times the slow
# corner, where the same pins read about 7% higher (run 12's routed database: 64.98 ps at SS, 60.59
# ps at TT on u_run_writer.leaf_write_data[566], a register that the tree hung on a branch net of
# eleven leaf buffers, 42 um from its driver). ECO_CLOCK_SLEW_PS at the slow corner thus leaves about
# 4 ps at TT. The clock buffer that drives such a pin goes one flavor faster: on that pin BUFx12f L to
# SL read 59.35 ps at TT with sign-off's parasitics. The pass runs first and unguarded, since its
# buffers also move the clock of the registers below them and the setup and hold passes after it
# mend what that costs; the log gives the slack after it.
proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ {\[} ] {\]}} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
    }
    return $inst
}

proc eco_clock_slew_pass {} {
    set corner [lindex $::env(CORNERS) 0]
    set over 0
    set moved 0
    set touched [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[[[eco_find_inst [get_full_name $cell]] getMaster] isBlock]} {
            continue
        }
        set slew [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $slew] || ![string is double -strict $fall]} {
            error "ECO clock slew pass: no slew at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $fall)}]
        if {$slew <= $::clock_slew_limit} {
            continue
        }
        incr over
        set driver NULL
        foreach driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set driver [eco_find_inst [get_full_name [get_cells -of_objects $driver_pin]]]
        }
        if {$driver eq "NULL" || [dict exists $touched [$driver getName]] || \
                ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set other [eco_neighbor_master $driver faster]
        if {$other eq "NULL"} {
            continue
        }
        puts [format "ECO clock slew: %s at %.2f ps at %s, clock buffer %s %s to %s" [get_full_name $pin] $slew \
            $corner [$driver getName] [[$driver getMaster] getName] [$other getName]]
        dict set touched [$driver getName] 1
        eco_swap $driver $other
        incr moved
    }
    puts "ECO clock slew pass: $over register clock pins over $::clock_slew_limit ps at $corner,\
        $moved clock buffers one flavor faster"
    return $moved
}

# Port registers to the mean clock arrival
# A port register whose late arrival lies more than ECO_PORT_SKEW_PS from the mean register arrival
# gets the buffer that drives its clock one flavor faster if it is late, or slower if it is early.
# The buffer's other sinks move with it, so the pass is kept only if setup and hold are no worse.
# The late arrival at the slow corner reads about 5% over sign-off's midway figure, so 44 ps here
# leaves a few ps under sign-off's 47.06 ps.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set port_skew_limit [eco_setting ECO_PORT_SKEW_PS 44]

proc eco_port_skew_pass {} {
    set domain [clock_domain_nets clk]
    set arrivals [register_arrivals $domain]
    set mean [mean_of [dict values $arrivals]]
    set moved 0
    set over 0
    set touched [dict create]
    foreach name [dict keys [port_registers $domain]] {
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {abs($offset) <= $::port_skew_limit} {
            continue
        }
        incr over
        set net [[[$::block findInst $name] findITerm CLK] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [dict exists $touched [$driver getName]] || \
                ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set other [eco_neighbor_master $driver [expr {$offset > 0 ? "faster" : "slower"}]]
        if {$other eq "NULL"} {
            continue
        }
        puts [format "ECO port skew: %s at %+.1f ps of the mean %.1f ps, clock buffer %s to %s" $name $offset $mean \
            [$driver getName] [$other getName]]
        dict set touched [$driver getName] 1
        eco_swap $driver $other
        incr moved
    }
    puts "ECO port skew pass: $over port registers beyond $::port_skew_limit ps of the mean, $moved clock buffers swapped"
    return $moved
}

eco_report "before repair"
array set ::eco_swaps {}
set ::eco_register_swaps 0
set ::eco_register_from [dict create]
eco_clock_slew_pass
eco_report "after the clock slew pass"
eco_guarded eco_port_skew_pass {max min}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set moved [eco_guarded eco_setup_pass min]
    incr moved [eco_guarded eco_hold_pass max]
    if {$moved == 0} {
        break
    }
}
incr moved [eco_guarded eco_slew_pass min]
# Registers proposed by the hold passes, and those that stand at the end on another master
set register_kept 0
dict for {name from} $::eco_register_from {
    if {[[[$::block findInst $name] getMaster] getName] ne $from} {
        incr register_kept
    }
}
puts "ECO: $register_kept launching registers of scan hops one flavor slower\
    ($::eco_register_swaps proposed by the hold passes)"
puts "ECO: flavor swaps by master"
foreach key [lsort [array names ::eco_swaps]] {
    if {$::eco_swaps($key) > 0} {
        puts [format "    %-48s %6d" $key $::eco_swaps($key)]
    }
}
lassign [eco_slvt_count] slvt total
puts [format "ECO: %d of %d cells SL (%.2f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
eco_report "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO: wrote 5_2_route.odb"
