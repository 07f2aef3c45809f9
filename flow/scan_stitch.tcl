# Scan chains by placement, 0 to 14 on clk and 15 on mgmt_clk

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# A synchronizer's first stage samples a register of the other clock within a few gates
proc first_stage {inst domain} {
    if {![string match *sync* [$inst getName]]} {
        return 0
    }
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[[$driver getMaster] isSequential]} {
                    if {[clock_root $driver] ne $domain} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Order registers out along the lower half of their band and back along the upper half, so that
# links stay short and both ends of the chain come back to the scan pins at the west end
proc out_and_back {insts} {
    set by_y {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend by_y [list $y $x $inst]
    }
    set by_y [lsort -integer -index 0 $by_y]
    set half [expr {[llength $by_y] / 2}]
    set ordered {}
    foreach entry [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
        lappend ordered [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $by_y $half end]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Output net of a register, made if nothing reads it yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Scan registers by clock
set core_registers {}
set mgmt_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq "clk"} {
        lappend core_registers $inst
    } elseif {$root eq "mgmt_clk"} {
        lappend mgmt_registers $inst
    } else {
        error "scan register [$inst getName] has no clock port behind it"
    }
}

# Chains 0 to 14 take equal bands of the strip from south to north
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_y {}
foreach inst $core_registers {
    lappend by_y [list [lindex [$inst getLocation] 1] $inst]
}
set by_y [lsort -integer -index 0 $by_y]
set count [llength $by_y]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set band {}
    foreach entry [lrange $by_y $first $last] {
        lappend band [lindex $entry 1]
    }
    lappend chains [list clk [out_and_back $band]]
}
lappend chains [list mgmt_clk [out_and_back $mgmt_registers]]

# Stitch
# SDFH shifts in SI and drives QN, so each link inverts. A chain must not end on a
# synchronizer's first stage, where the scan output would become a second reader of it.
set index 0
foreach entry $chains {
    lassign $entry domain registers
    set end [expr {[llength $registers] - 1}]
    set tail $end
    while {$tail > 0 && [first_stage [lindex $registers $tail] $domain]} {
        incr tail -1
    }
    if {$tail != $end} {
        set moved [lindex $registers $tail]
        set registers [lreplace $registers $tail $tail]
        lappend registers $moved
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $registers {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net

    puts [format "  chain %2d on %-8s %5d registers" $index $domain [llength $registers]]
    incr index
}
