# Reports and settings that the tree's sessions share (flow/cts_post.tcl, flow/cts_hold.tcl)

# Clock and hold buffers, by name
proc report_clock_tree {label} {
    set block [ord::get_db_block]
    set clock_buffers 0
    set hold_buffers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clkbuf* $name] || [string match clock_* $name]} {
            incr clock_buffers
        } elseif {[string match hold* $name]} {
            incr hold_buffers
        }
    }
    puts "Clock tree $label: $clock_buffers clock buffers, $hold_buffers hold buffers"
}
# Hold buffers by the pin that they delay
# A buffer counts for the first pin past its string of hold buffers: a scan input, another
# register or gate input, an SRAM pin or an output port.
proc report_hold_buffers {} {
    set block [ord::get_db_block]
    set kinds [dict create]
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set queue [list [[$inst findITerm Y] getNet]]
        set seen [dict create]
        set kind none
        while {[llength $queue] > 0 && $kind eq "none"} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[llength [$net getBTerms]] > 0} {
                set kind "output port"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    lappend queue [[$load findITerm Y] getNet]
                } elseif {[[$load getMaster] isBlock]} {
                    set kind "SRAM pin"
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    set kind "scan input"
                } elseif {[[$load getMaster] isSequential]} {
                    set kind "register data or enable"
                } else {
                    set kind "logic"
                }
            }
        }
        dict incr kinds $kind
    }
    dict for {kind count} $kinds {
        puts [format "Hold buffers before %-24s %6d" $kind $count]
    }
}

# Delay cells for hold
# The platform bars every xp67 cell, and with them the HB delay cells. Given in HOLD_DELAY_CELLS,
# those are freed for the tree's hold repair, which otherwise strings BUFx2 cells.
proc free_hold_cells {} {
    if {$::env(HOLD_DELAY_CELLS) ne ""} {
        unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
        puts "Hold repair may use [llength [get_lib_cells $::env(HOLD_DELAY_CELLS)]] delay cells"
    }
}
