# Physical repair on the routed database
#
# Slew and hold misses that a flavor swap cannot mend get buffers and larger drivers here, on the
# extracted wires of the router's database (flow/eco_extract.tcl), after the clock moves
# (flow/eco_clock.tcl). Only the new and resized cells are legalized, and only the nets whose pins
# changed or moved lose their wires and are routed again: global routing in its incremental mode
# gives them guides, and the detailed router keeps every other wire (flow/eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_clock.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set hold_margin [eco_setting ECO_HOLD_MARGIN_PS 10]
set slew_margin [eco_setting ECO_SLEW_MARGIN_PCT 10]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Extracted wires
# The global routing estimate is set first so that the resizer estimates each net it changes from
# its incremental guides; every other net keeps the extracted parasitics read over it.
global_route -start_incremental
estimate_parasitics -global_routing
# One read for each corner: a read without -corner annotates the first corner only, and the fast
# corner then times on other parasitics (on run 8's database, scan_in[6]'s hold path read -7.80 ps
# at the fast corner after one read and -10.56 ps after a read for each corner).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
}

proc eco_report {label} {
    puts "ECO $label: setup worst slack [sta::worst_slack -max] ps over\
        [sta::endpoint_violation_count max] endpoints,\
        hold worst slack [sta::worst_slack -min] ps over [sta::endpoint_violation_count min] endpoints,\
        [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
eco_report "before repair"

# Placement and pins before the repair
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# Slew and capacitance
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
eco_report "after slew repair"

# Hold, kept off the fan-in of clock gate enables (flow/gate_enable_guard.tcl)
source [file join [file dirname [info script]] gate_enable_guard.tcl]
gate_enable_guard_begin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
gate_enable_guard_end
eco_report "after hold repair"

# Clock moves
# The nets that the clock moves changed (flow/eco_clock.tcl) are touched again here, after the
# resizer's work, so that incremental global routing gives them new guides.
set moved_nets [dict create]
set file [open $::env(RESULTS_DIR)/5_2_eco_clock_moves.txt]
foreach move [split [string trim [read $file]] "\n"] {
    if {$move eq ""} {
        continue
    }
    lassign $move inst_name from to
    set iterm [[$block findInst $inst_name] findITerm CLK]
    set net [$iterm getNet]
    if {[$net getName] ne $to} {
        error "ECO: $inst_name is clocked by [$net getName], not by $to as moved"
    }
    $iterm disconnect
    $iterm connect $net
    dict set moved_nets $from 1
    dict set moved_nets $to 1
}
close $file
puts "ECO: [dict size $moved_nets] clock nets changed by the clock moves"

# Legalize the new and resized cells only
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
        continue
    }
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "ECO: [llength $moved] new or changed cells legalized"

# Nets to route again
# A net is routed again when its pins changed or one of its cells moved, changed master or is new.
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
    }
}

# Neighbors of the changed cells
# The detailed router works out pin access afresh for every cell beside a changed one, so the signal
# nets of cells within a micron of a changed cell, in its row and the rows next to it, are routed
# again too. Clock nets keep their wires. On run 8 this did not keep the router from stopping with
# DRT-1231 on an untouched pin, which flow/eco_route.tcl handles.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$dbu * 1.0}]
set row_height 270
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set neighbors [dict create]
foreach name [dict keys $changed_insts] {
    set box [[$block findInst $name] getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $y]} {
            continue
        }
        foreach entry [dict get $rows $y] {
            lassign $entry x_min x_max other
            if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
                dict set neighbors $other 1
            }
        }
    }
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set touched [expr {![dict exists $before_nets [$net getName]] || \
        [dict get $before_nets [$net getName]] ne [net_pins $net] || [dict exists $moved_nets [$net getName]]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $changed_insts $name] || \
                    ([dict exists $neighbors $name] && [$net getSigType] ne "CLOCK")} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "ECO: [dict size $changed_insts] new or changed cells, [dict size $neighbors] cells beside them,\
    $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_report "before routing"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
puts "ECO: wrote 5_2_eco_placed.odb"
