# Extra hold margin for scan links between clock taps, for hold repair at global routing
#
# The tree hangs the registers on five taps of the clock trunk (flow/cts_pre.tcl), and the taps'
# arrivals move against each other once the trunk is routed. On run 13 the hold slack of the 459
# scan links whose two registers hang on different taps moved from global routing to the routed
# and extracted database by -0.3 ps at the median, -17.7 ps at the 5th percentile, -30.4 ps at the
# 1st and -37.0 ps at worst, against -0.6, -2.0 and -4.3 ps for the 28,707 links within one tap.
# The link from u_formatter.u_window_writer.g_row[2].row[12] (tap 2) to
# u_leaf_reader_p1.g_slot[1].slot_data[133] (tap 0) read +16.2 ps at global routing and -7.2 ps at
# the slow corner after routing, which failed sign-off S19 in both modes. The flavor ECO saw it
# (-7.16 ps at the slow corner) but could not mend it: its two repeaters were at the slowest flavor
# already, and the ECO missed its launching register (flow/eco.tcl, eco_candidates).
#
# Each such link therefore gets a minimum delay of CROSS_TAP_HOLD_PS from the launching register's
# clock pin to the capturing register's scan input, for the hold repair alone. The timer then
# requires that much more than the plain hold check (the check's clock latencies, uncertainty,
# pessimism removal and library hold time stay), on the scan input only: on run 13's global routing
# the link above read +16.23 ps, and -13.77 ps with a minimum delay of 30 ps. A clock uncertainty on
# the capturing clock pin, tried first, also held the register's functional inputs to the margin,
# and their hold buffers cost 18.5 ps of setup (+21.73 to +3.20 ps at the merge tree's L2 nodes). The
# exceptions are taken off again before the SDC is written, so they constrain nothing after this
# repair.

# Clock tap above a clock net, through buffers and clock gates; "none" for mgmt_clk's tree
proc cross_tap_of_net {net} {
    set name [$net getName]
    if {[info exists ::cross_tap_memo($name)]} {
        return $::cross_tap_memo($name)
    }
    set tap none
    if {[regexp {clock_tap_net_(\d+)} $name -> index]} {
        set tap $index
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                set above [$input getNet]
                if {[$input isInputSignal] && $above ne "NULL" && [$above getSigType] eq "CLOCK"} {
                    set tap [cross_tap_of_net $above]
                    break
                }
            }
        }
    }
    set ::cross_tap_memo($name) $tap
    return $tap
}

# Register that launches a scan input, back through repeaters and hold buffers; NULL for a port
proc cross_tap_launch {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    error "cross-tap hold: no register within 32 cells ahead of net [$net getName]"
}

# Launching clock pin and capturing scan input of each scan link between taps
proc cross_tap_links {} {
    array unset ::cross_tap_memo
    set pins {}
    set links 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            continue
        }
        incr links
        set launch [cross_tap_launch $net]
        if {$launch eq "NULL"} {
            continue
        }
        set capture_tap [cross_tap_of_net [[$inst findITerm CLK] getNet]]
        set launch_tap [cross_tap_of_net [[$launch findITerm CLK] getNet]]
        if {$capture_tap ne $launch_tap} {
            lappend pins [list [$launch getName]/CLK [$inst getName]/SI]
        }
    }
    puts "Cross-tap hold: [llength $pins] of $links scan links join registers on different clock taps"
    if {$links == 0} {
        error "cross-tap hold: no scan register found"
    }
    return $pins
}

proc cross_tap_hold_begin {} {
    set extra $::env(CROSS_TAP_HOLD_PS)
    set ::cross_tap_links [cross_tap_links]
    foreach link $::cross_tap_links {
        lassign $link launch capture
        set_min_delay $extra -from [get_pins $launch] -to [get_pins $capture]
    }
    puts [format "Cross-tap hold: %d links held to %.1f ps over their hold check" \
        [llength $::cross_tap_links] $extra]
}

proc cross_tap_hold_end {} {
    set worst {}
    foreach link $::cross_tap_links {
        set slack [get_property [get_pins [lindex $link 1]] slack_min]
        if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst ne {}} {
        puts [format "Cross-tap hold: worst slack of those links %.1f ps with the extra margin" $worst]
    }
    foreach link $::cross_tap_links {
        lassign $link launch capture
        unset_path_exceptions -from [get_pins $launch] -to [get_pins $capture]
    }
}
