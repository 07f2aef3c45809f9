# Timing ECO on the routed database
#
# Reads the detailed router's database (5_2_route_drt.odb), times it on wires extracted with the
# platform's OpenRCX rules at the slow and fast corners, repairs hold and setup with the flow's
# margins, legalizes only the new and resized cells, reroutes the nets whose pins changed or moved,
# and writes 5_2_route.odb for the fill and final stages. The log gives slack before and after.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
if {![env_var_exists_and_non_empty RCX_RULES]} {
    error "ECO: the platform gives no OpenRCX rules (RCX_RULES)"
}
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Parasitics of the routed wires, written and read back so that every corner takes them
proc eco_extract {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stem.spef
    read_spef $::env(RESULTS_DIR)/$stem.spef
}

proc eco_report {label} {
    puts "ECO $label: setup worst slack [sta::worst_slack -max] ps over\
        [sta::endpoint_violation_count max] endpoints under zero,\
        hold worst slack [sta::worst_slack -min] ps over [sta::endpoint_violation_count min] endpoints"
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout
}

# Pins of every signal net, to find the nets that the repair changes
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

eco_extract 5_2_eco_before
eco_report "before repair"

# Cells and nets as routed
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set signatures_before [net_signatures $block]

global_route -start_incremental
repair_timing_helper

# Only new and resized cells move
set locked {}
set unplaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr unplaced
    }
}
puts "ECO: [llength $locked] cells locked, $unplaced new or resized cells to legalize"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
        || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set moved $name 1
    }
}
set signatures_after [net_signatures $block]
set rerouted 0
dict for {name pins} $signatures_after {
    set changed [expr {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins}]
    if {!$changed} {
        foreach pin $pins {
            if {[dict exists $moved [lindex [split $pin /] 0]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "ECO: [dict size $moved] cells new, resized or moved; $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The same router settings as the route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}

eco_extract 5_2_eco_after
eco_report "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO: wrote 5_2_route.odb"
