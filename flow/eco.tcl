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
# (at least ECO_SETUP_GUARD_PS) one flavor slower. Setup: each path under zero at the slow corner
# gets its slowest cell with at least ECO_HOLD_GUARD_PS of hold slack one flavor faster, while SL
# cells stay under ECO_SLVT_SHARE of the cells. Passes repeat until none is left or none moves, and a
# pass that leaves the other check with more endpoints under zero or a worse worst slack is taken back.
# Registers and clock tree cells keep their flavor. The log gives slack before and after.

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
# worst slack. The guards read each pin's slack over all corners as the timer gives it, so a pass
# that costs the other side anyway is taken back whole.
proc eco_guarded {pass other} {
    set count [sta::endpoint_violation_count $other]
    set worst [sta::worst_slack -$other]
    set ::eco_pass_swaps {}
    set moved [$pass]
    set count_after [sta::endpoint_violation_count $other]
    set worst_after [sta::worst_slack -$other]
    if {$moved > 0 && ($count_after > $count || $worst_after < $worst - 0.01)} {
        foreach swap [lreverse $::eco_pass_swaps] {
            lassign $swap name from to
            replace_cell $name $from
            incr ::eco_swaps($from>$to) -1
        }
        puts "ECO: $pass taken back: $other endpoints under zero $count -> $count_after,\
            worst $worst -> $worst_after ps"
        return 0
    }
    return $moved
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
        set pins {}
        foreach pin [[$path_end path] pins] {
            set pin_name [get_full_name $pin]
            if {[string first / $pin_name] >= 0 && [get_property $pin direction] eq "output"} {
                lappend pins $pin_name
            }
        }
        lappend paths $pins
    }
    set candidates {}
    foreach pins $paths {
        set cells {}
        foreach pin_name $pins {
            set inst [$::block findInst [file dirname $pin_name]]
            if {$inst eq "NULL" || ![eco_swappable $inst]} {
                continue
            }
            set pin [get_pins $pin_name]
            lappend cells [list [$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]]
        }
        lappend candidates $cells
    }
    return $candidates
}

proc eco_hold_pass {} {
    set moved 0
    set touched [dict create]
    set candidates [eco_candidates min $::hold_margin]
    foreach cells $candidates {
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
    foreach cells $candidates {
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

eco_report "before repair"
array set ::eco_swaps {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set moved [eco_guarded eco_setup_pass min]
    incr moved [eco_guarded eco_hold_pass max]
    if {$moved == 0} {
        break
    }
}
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
