# Clock tree follow-up

# Driver instance of a net, or NULL for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Nets of the ungated clk tree, from the port down through buffers
proc ungated_clock_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set queue [list [$block findNet clk]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

# SRAM clock pins
# Each SRAM takes the net that feeds the leaf buffer of its nearest ungated register, or a
# level further up (SRAM_CLOCK_LEVELS_UP), so that it is clocked a buffer or two ahead of the
# registers around it. That pays most of the SRAM's 50 ps input hold with skew.
proc hang_sram_clocks {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set levels $::env(SRAM_CLOCK_LEVELS_UP)
    set tree_nets [ungated_clock_nets]
    set registers {}
    foreach candidate [$block getInsts] {
        set master [$candidate getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock_iterm [$candidate findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        if {[dict exists $tree_nets [[$clock_iterm getNet] getName]]} {
            lappend registers $candidate
        }
    }
    puts "Clock tree: [llength $registers] registers on the ungated clk tree"

    foreach entry $::sram_clock_pins {
        lassign $entry name original
        if {![dict exists $tree_nets $original]} {
            error "SRAM $name was clocked by $original, which is not on the ungated clk tree"
        }
        set inst [$block findInst $name]
        set iterm [$inst findITerm clk]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Nearest ungated register
        set best NULL
        set best_distance 1e30
        foreach candidate $registers {
            lassign [$candidate getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "no ungated register near SRAM $name"
        }

        # Walk up the tree
        set net [[$best findITerm CLK] getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        $iterm connect $net
        puts [format "Clock tree: SRAM %s on %s (register %s, %.1f um away)" $name [$net getName] \
            [$best getName] [expr {$best_distance / $dbu}]]
    }
}
hang_sram_clocks

# Constraints with the built tree
# SDC_FILE is unset in this step, so the path comes under the project's own name.
# The port budgets take the mean register arrival of this session, so the parasitics come first.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SARDONYX_SDC)
puts "Clock tree: constraints read at [clock format [clock seconds] -format %T]"

# Scan chains by leaf, with their ends chosen by clock arrival
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
if {$::env(SCAN_RESTITCH)} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
    restitch_scan_chains
    puts "Clock tree: scan chains stitched at [clock format [clock seconds] -format %T]"
}

# Late branch for early port registers
# On run 11's tree the 285 egress pin registers behind their clock gate arrived 34.1 ps early on
# average, up to 41.9 ps (late arrivals), against 47.06 ps allowed at sign-off. A BUFx4f after the
# gate brought the port registers to -24.9 to +19.3 ps in a trial on that tree.
set core_clock_nets [clock_domain_nets clk]
delay_early_gates $core_clock_nets 15.0 8 BUFx4f_ASAP7_75t_L
estimate_parasitics -placement
set core_clock_nets [clock_domain_nets clk]
report_port_registers $core_clock_nets "Port registers on the tree"

# Tree figures before repair
source [file join [file dirname [info script]] cts_reports.tcl]
report_clock_tree "before repair"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock {clk mgmt_clk}

# Repair
# Run 10 read +0.033 ps at global routing and -55.6 ps on the routed wires, so setup is repaired
# here and at global routing with 20 ps of margin. With CTS_HOLD_SESSION = 1 this session has the
# slow corner alone (flow/flow.mk) and repairs setup only; hold follows in a session of its own
# with both corners (flow/cts_hold.tcl).
set ::env(SETUP_SLACK_MARGIN) 20
if {[info exists ::env(CTS_HOLD_SESSION)] && $::env(CTS_HOLD_SESSION)} {
    repair_timing_helper -setup
} else {
    free_hold_cells
    repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
# The skew report is left out here: after detailed placement on the restitched chains it stopped
# on a stale clock pin in two trials (signal 11 in ClkSkews::reportClkSkew). make clock-report gives
# the tree's figures in a session of its own.
report_clock_tree "after repair"
report_hold_buffers
report_port_registers $core_clock_nets "Port registers after repair"
report_wns
report_tns
report_worst_slack -min
