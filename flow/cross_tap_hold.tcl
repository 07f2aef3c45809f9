# Extra hold margin for scan links between clock taps, for hold repair at global routing
#
# The tree hangs the registers on five taps of the clock trunk (flow/cts_pre.tcl), and the taps'
# arrivals move against each other once the trunk is routed. On run 13 the hold slack of the 459
# scan links whose two registers hang on different taps moved from global routing to the routed
# and extracted database by -0.3 ps at the median, -17.7 ps at the 5th percentile, -30.4 ps at the
# 1st and -37.0 ps at worst, against -0.6, -2.0 and -4.3 ps for the 28,707 links within one tap.
# The link from u_formatter.u_window_writer.g_row[2].row[12] (tap 2) to
# u_leaf_reader_p1.g_slot[1].slot_data[133] (tap 0) read +16.2 ps at global routing and -7.2 ps at
# the slow corner after routing, which failed sign-off S19 in both modes; the flavor ECO could not
# mend it, since its two repeaters were already at the slowest flavor.
#
# Each such link's capturing clock pin therefore gets CROSS_TAP_HOLD_PS more hold uncertainty for
# the hold repair alone, which then leaves that much more slack on every hold path into the
# register, and the uncertainty is taken off again before the SDC is written.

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

# Capturing clock pins of the scan links between taps
proc cross_tap_capture_pins {} {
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
            lappend pins [$inst getName]/CLK
        }
    }
    puts "Cross-tap hold: [llength $pins] of $links scan links join registers on different clock taps"
    if {$links == 0} {
        error "cross-tap hold: no scan register found"
    }
    return $pins
}

# Hold uncertainty of clk as the session's SDC sets it
proc cross_tap_clock_hold_uncertainty {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) (clk|\[get_clocks \{?clk\}?\])$} $text -> value]} {
        error "cross-tap hold: $sdc gives clk no hold uncertainty"
    }
    return $value
}

proc cross_tap_hold_begin {sdc} {
    set extra $::env(CROSS_TAP_HOLD_PS)
    set ::cross_tap_pins [cross_tap_capture_pins]
    # A pin's uncertainty replaces its clock's, so the clock's own hold uncertainty is added in
    set base [cross_tap_clock_hold_uncertainty $sdc]
    set ::cross_tap_uncertainty [expr {$base + $extra}]
    foreach name $::cross_tap_pins {
        set_clock_uncertainty -hold $::cross_tap_uncertainty [get_pins $name]
    }
    puts [format "Cross-tap hold: %d capturing clock pins at %.1f ps of hold uncertainty (clk: %.1f)" \
        [llength $::cross_tap_pins] $::cross_tap_uncertainty $base]
}

proc cross_tap_hold_end {} {
    set worst {}
    foreach name $::cross_tap_pins {
        set register [file dirname $name]
        set slack [get_property [get_pins $register/SI] slack_min]
        if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
            set worst $slack
        }
    }
    foreach name $::cross_tap_pins {
        unset_clock_uncertainty -hold [get_pins $name]
    }
    if {$worst ne {}} {
        puts [format "Cross-tap hold: worst scan input slack of those links %.1f ps with the extra margin" $worst]
    }
}
