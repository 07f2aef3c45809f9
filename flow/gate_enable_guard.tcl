# Clock gate enables kept free of hold buffers
#
# A clock gate's enable is timed against the gate's own clock pin, which the tree reaches before the
# registers behind the gate. The resizer's hold repair weighs a buffer against the setup slack of the
# paths to registers and not against that of clock gating checks, so it puts hold delay on logic that
# an enable shares with registers. On run 15 the tree's hold repair put one HB4 delay cell (120 ps at
# the slow corner) between tx_ready's NOR2 and AO21, which feed both the egress pin gate's enable and
# the egress port registers: the enable went from about +95 ps to -25 ps. Setup repair at global
# routing took the cell out, and the two hold repairs there put three BUFx2 in the same place, for
# -39.67 ps, the worst setup miss of the run. The registers' hold misses on that path need their delay
# on the registers' own branches.
#
# Around each hold repair, the nets of the fan-in cone of each clock gate enable whose setup slack is
# below GATE_ENABLE_GUARD_PS are marked do-not-touch in the database, which the hold repair honours; the net that drives
# the enable itself stays free, since a hold buffer there carries only the loads that miss hold. The
# cone stops at registers, ports and clock nets, and after GATE_ENABLE_GUARD_LEVELS cells.

proc gate_enable_guard_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Worst setup slack at a pin, in ps; a large number where no path is timed
proc gate_enable_guard_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc gate_enable_guard_begin {} {
    set limit [gate_enable_guard_setting GATE_ENABLE_GUARD_PS 150]
    set levels [gate_enable_guard_setting GATE_ENABLE_GUARD_LEVELS 8]
    set block [ord::get_db_block]
    set ::gate_enable_guard_nets {}
    set guarded_gates 0
    set gates 0
    set worst 1e9
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [$inst findITerm ENA]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
            continue
        }
        incr gates
        set slack [gate_enable_guard_slack [get_pins [$inst getName]/ENA]]
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack >= $limit} {
            continue
        }
        incr guarded_gates
        # Fan-in cone, level by level; the enable's own net is not guarded
        set front [list [$enable getNet]]
        set seen [dict create [[$enable getNet] getName] 1]
        for {set level 0} {$level < $levels && [llength $front] > 0} {incr level} {
            set next {}
            foreach net $front {
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL"} {
                    continue
                }
                set master [$driver getMaster]
                if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
                    continue
                }
                foreach input [$driver getITerms] {
                    set above [$input getNet]
                    if {![$input isInputSignal] || $above eq "NULL" || [$above getSigType] ne "SIGNAL"} {
                        continue
                    }
                    set name [$above getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    if {![$above isDoNotTouch]} {
                        lappend ::gate_enable_guard_nets $above
                    }
                    lappend next $above
                }
            }
            set front $next
        }
    }
    foreach net $::gate_enable_guard_nets {
        $net setDoNotTouch 1
    }
    puts "Gate enable guard: $guarded_gates of $gates clock gate enables below $limit ps of setup slack\
        (worst [format %.2f $worst] ps), [llength $::gate_enable_guard_nets] nets of their fan-in kept from hold buffers"
}

proc gate_enable_guard_end {} {
    foreach net $::gate_enable_guard_nets {
        $net setDoNotTouch 0
    }
    set block [ord::get_db_block]
    set worst 1e9
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [$inst findITerm ENA] ne "NULL"
                && [[$inst findITerm ENA] getNet] ne "NULL"} {
            set slack [gate_enable_guard_slack [get_pins [$inst getName]/ENA]]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    puts "Gate enable guard: released [llength $::gate_enable_guard_nets] nets, worst clock gate enable setup\
        slack [format %.2f $worst] ps"
    set ::gate_enable_guard_nets {}
}

# Scan inputs on guarded nets get a net of their own
#
# A register's output net can feed both an enable's fan-in and the scan input of the next register in
# its chain. Guarded, that net takes no hold buffer, so the scan link would keep its hold miss. Each
# such scan input is moved behind a buffer of its own, placed at the scan register, before the guarded
# hold repair; the new net lies outside every enable's cone, so hold repair may delay it, and the
# buffer delays only the scan path. A detailed placement must follow.
proc gate_enable_guard_split_scan {{cell BUFx2_ASAP7_75t_R}} {
    gate_enable_guard_begin
    set loads {}
    foreach net $::gate_enable_guard_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
                lappend loads [list $net $iterm]
            }
        }
    }
    gate_enable_guard_end
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    foreach load $loads {
        lassign $load net iterm
        set inst [$iterm getInst]
        set name "[$inst getName]/SI"
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            error "Gate enable guard: scan input $name not found in the timing network"
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]] -buffer_name "guard_scan_$count" -net_name "guard_scan_net_$count"
        incr count
    }
    puts "Gate enable guard: $count scan inputs on guarded nets moved behind a $cell each"
}
