# Late change on the closed database: the patched netlist's cones take the place of the changed ones

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_late_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(RESULTS_DIR)/late_change_data.tcl

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Start state
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_nets [dict create]
set start_wired [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
        if {[$net getWire] ne "NULL"} {
            dict set start_wired [$net getName] 1
        }
    }
}
puts "ECO: start has [dict size $start_insts] cells and [dict size $start_nets] nets"

# Incremental global routing follows every edit from here on
global_route -start_incremental

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name in the database"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin"
    }
    return $iterm
}

# Registers renamed by the patched synthesis
# Two steps, since a new name may still be held by another register, and the registers that go give
# up their names first for the same reason.
proc rename_inst {old new} {
    if {![[find_inst $old] rename $new]} {
        error "ECO: $old cannot be renamed to $new"
    }
}
set removed_registers {}
set index 0
foreach name $late_change_removed {
    rename_inst $name "late_change_removed_$index"
    lappend removed_registers "late_change_removed_$index"
    incr index
}
set index 0
foreach rename $late_change_renames {
    rename_inst [lindex $rename 0] "late_change_rename_$index"
    incr index
}
set index 0
foreach rename $late_change_renames {
    rename_inst "late_change_rename_$index" [lindex $rename 1]
    incr index
}
puts "ECO: [llength $late_change_renames] registers renamed"

# Start state under the new names
set renamed_starts {}
foreach rename $late_change_renames {
    lassign $rename old new
    lappend renamed_starts $new [dict get $start_insts $old]
    dict unset start_insts $old
}
set start_insts [dict merge $start_insts [dict create {*}$renamed_starts]]
set start_nets_renamed [dict create]
set rename_map [dict create]
foreach rename $late_change_renames {
    dict set rename_map [lindex $rename 0] [lindex $rename 1]
}
dict for {name pins} $start_nets {
    set renamed_pins {}
    foreach pin $pins {
        set inst_name [file dirname $pin]
        if {[dict exists $rename_map $inst_name]} {
            set pin "[dict get $rename_map $inst_name]/[file tail $pin]"
        }
        lappend renamed_pins $pin
    }
    dict set start_nets_renamed $name [lsort $renamed_pins]
}
set start_nets $start_nets_renamed

# Cells behind the changed endpoints
# A cell goes when everything it drives is a changed endpoint or another cell that goes. Registers,
# clock gates, macros and clock tree cells bound the cones.
proc cone_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set endpoint_pins [dict create]
foreach endpoint $late_change_endpoints {
    lassign $endpoint inst_name pin net
    if {$inst_name eq ""} {
        error "ECO: a changed output port ($pin) is not handled"
    }
    dict set endpoint_pins "$inst_name/$pin" 1
}
foreach name $removed_registers {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            dict set endpoint_pins "$name/[[$iterm getMTerm] getName]" 1
        }
    }
}

set cone [dict create]
set queue {}
dict for {pin_name unused} $endpoint_pins {
    lappend queue [[find_iterm [file dirname $pin_name] [file tail $pin_name]] getNet]
}
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $cone [$inst getName]] || [cone_boundary $inst]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [$input getNet]
            }
        }
    }
}

set removable $cone
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $removable] {
        set keep 0
        foreach iterm [[find_inst $name] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                set keep 1
                break
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set load_name [[$load getInst] getName]
                if {![dict exists $removable $load_name] &&
                        ![dict exists $endpoint_pins "$load_name/[[$load getMTerm] getName]"]} {
                    set keep 1
                    break
                }
            }
        }
        if {$keep} {
            dict unset removable $name
            set changed 1
        }
    }
}
puts "ECO: [dict size $cone] cells behind the changed endpoints, [dict size $removable] of them feed nothing else"

# Scan links around the registers that go
# The next register on the chain takes the scan input of the one that goes. The link may pass through
# the flow's hold buffers (a buffer or delay cell whose output reaches only scan inputs): the first
# of them then takes the scan input instead, and the link keeps its hold delay.
proc scan_link_load {load depth} {
    set pin [[$load getMTerm] getName]
    set inst [$load getInst]
    if {$pin eq "SI"} {
        return 1
    }
    if {$pin ne "A"} {
        return 0
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
        return 1
    }
    set master [[$inst getMaster] getName]
    if {$depth >= 8 || !([string match BUF* $master] || [string match HB* $master])} {
        return 0
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    foreach next [$net getITerms] {
        if {$next eq $output} {
            continue
        }
        if {![$next isInputSignal] || ![scan_link_load $next [expr {$depth + 1}]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}
set relinked_buffers 0
foreach name $removed_registers {
    set inst [find_inst $name]
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        continue
    }
    set previous [$scan_in getNet]
    set output [[$inst findITerm QN] getNet]
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && [scan_link_load $load 0]} {
            if {[[$load getMTerm] getName] eq "A" && ![string match scan_out_buffer_* [[$load getInst] getName]]} {
                incr relinked_buffers
            }
            $load disconnect
            $load connect $previous
        }
    }
    foreach load [$output getITerms] {
        set load_name [[$load getInst] getName]
        if {[$load isInputSignal] && ![dict exists $removable $load_name] &&
                ![dict exists $endpoint_pins "$load_name/[[$load getMTerm] getName]"]} {
            error "ECO: register $name still drives $load_name"
        }
    }
    dict set removable $name 1
}
puts "ECO: $relinked_buffers hold buffers on scan links of removed registers now follow the previous link"

# Removal
set removed_cells [lsort [dict keys $removable]]
set touched_nets [dict create]
foreach name $removed_cells {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
dict for {pin_name unused} $endpoint_pins {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}
set destroyed_nets 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr destroyed_nets
    }
}
puts "ECO: [llength $removed_cells] cells removed, $destroyed_nets nets left without pins removed"

# Clock root of a register: the clock gate or port behind its clock pin
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master_name [[$driver getMaster] getName]
            if {[string match ICG* $master_name]} {
                return [list gate [$driver getName]]
            }
            set next [[$driver findITerm A] getNet]
        }
        set net $next
    }
    return {}
}

# Registers near a point, nearest first
proc registers_near {x y count} {
    global register_places
    if {![info exists register_places]} {
        set register_places {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
                lappend register_places [list [$inst getName] {*}[$inst getLocation]]
            }
        }
    }
    set found {}
    foreach entry $register_places {
        lassign $entry name inst_x inst_y
        lappend found [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $name]
    }
    set names {}
    foreach entry [lrange [lsort -integer -index 0 [lsort -index 1 $found]] 0 [expr {$count - 1}]] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# New nets and the nets that enter the cones
set data_nets [dict create]
foreach source $late_change_sources {
    lassign $source net_name inst_name pin
    dict set data_nets $net_name [list $inst_name $pin]
}
proc data_net {name} {
    global data_nets block
    if {[string match late_change_* $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    if {![dict exists $data_nets $name]} {
        error "ECO: net $name of the patched netlist has no source"
    }
    lassign [dict get $data_nets $name] inst_name pin
    if {$inst_name eq ""} {
        return [[$block findBTerm $pin] getNet]
    }
    set iterm [find_iterm $inst_name $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "late_change_[regsub -all {\W} $inst_name _]_$pin"]
    }
    return [$iterm getNet]
}

# New cells
set new_cells {}
foreach cell $late_change_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}

# New registers, scan flops like the flow's (flow/scan_swap.tcl)
set new_registers {}
foreach register $late_change_registers {
    lassign $register name master_name root connections
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavor
    }
    lappend new_registers [odb::dbInst_create $block [$db findMaster $master_name] $name]
}

# Connections
foreach cell [concat $late_change_cells $late_change_registers] {
    set connections [lindex $cell end]
    set inst [find_inst [lindex $cell 0]]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [data_net $net_name]
    }
}
foreach endpoint $late_change_endpoints {
    lassign $endpoint inst_name pin net_name
    [find_iterm $inst_name $pin] connect [data_net $net_name]
}
foreach inst [concat $new_cells $new_registers] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            error "ECO: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
puts "ECO: [llength $new_cells] cells and [llength $new_registers] registers added"

# First places
# Each new cell goes to the mean place of the cells it connects to, repeated until the new cells settle.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [concat $new_cells $new_registers]
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            if {![dict exists $new_names [[$other getInst] getName]]} {
                lassign [inst_center [$other getInst]] x y
                set anchor_x [expr {$anchor_x + $x}]
                set anchor_y [expr {$anchor_y + $y}]
                incr anchors
            }
        }
    }
}
set anchor_x [expr {$anchor_x / max($anchors, 1)}]
set anchor_y [expr {$anchor_y / max($anchors, 1)}]
set places [dict create]
foreach inst $new_insts {
    dict set places [$inst getName] [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} {
                continue
            }
            set others [expr {[llength [$net getITerms]] - 1}]
            if {$others < 1} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq [$inst getName]} {
                    continue
                }
                if {[dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] x y
                } else {
                    lassign [inst_center [$other getInst]] x y
                }
                set sum_x [expr {$sum_x + $x / $others}]
                set sum_y [expr {$sum_y + $y / $others}]
                set weight [expr {$weight + 1.0 / $others}]
            }
        }
        if {$weight > 0} {
            dict set next [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        } else {
            dict set next [$inst getName] [dict get $places [$inst getName]]
        }
    }
    set places $next
}
set core [$block getCoreArea]
set box_x_min 1e12
set box_y_min 1e12
set box_x_max -1e12
set box_y_max -1e12
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box_x_min [expr {min($box_x_min, $x)}]
    set box_y_min [expr {min($box_y_min, $y)}]
    set box_x_max [expr {max($box_x_max, $x)}]
    set box_y_max [expr {max($box_y_max, $y)}]
}
puts [format "ECO: new cells first placed in (%.1f %.1f) to (%.1f %.1f) um" [expr {$box_x_min / $dbu}] \
    [expr {$box_y_min / $dbu}] [expr {$box_x_max / $dbu}] [expr {$box_y_max / $dbu}]]

# Taps of buffered sources
# A source that the flow buffered (the core reset, a wide enable) is taken from the buffer of its
# tree nearest to each new cell, so that no net far from the change is routed again.
# Only buffers of the start count, since a new buffer taken as a tap could end up driving itself.
proc buffer_tree {net} {
    global new_names
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
                    [dict exists $new_names [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
                lappend nets $output
                lappend queue $output
            }
        }
    }
    return $nets
}

proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set trees [dict create]
set retapped 0
foreach inst $new_insts {
    lassign [inst_center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match late_change_* [$net getName]] ||
                [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {![dict exists $trees [$net getName]]} {
            dict set trees [$net getName] [buffer_tree $net]
        }
        set best $net
        set best_distance 1e18
        foreach candidate [dict get $trees [$net getName]] {
            set place [net_driver_place $candidate]
            if {[llength $place] == 0} {
                continue
            }
            lassign $place driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retapped
        }
    }
}
puts "ECO: $retapped inputs of new cells taken from a nearer buffer of their source's tree"

# Clock and scan enable of each new register from the nearest register on the same clock root
foreach register $late_change_registers {
    lassign $register name master_name root connections
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    # The 400 nearest registers first; then all of them, nearest first: on run 12's database the
    # 400 registers nearest the new ERRORS bit were all behind clock gates or on mgmt_clk.
    set neighbor NULL
    foreach count {400 1000000} {
        foreach other_name [registers_near $x $y $count] {
            if {$other_name eq $name || [dict exists $new_names $other_name]} {
                continue
            }
            set other [find_inst $other_name]
            if {[clock_root $other] eq $root && [$other findITerm SE] ne "NULL"} {
                set neighbor $other
                break
            }
        }
        if {$neighbor ne "NULL"} {
            break
        }
    }
    if {$neighbor ne "NULL"} {
        lassign [$neighbor getLocation] neighbor_x neighbor_y
        if {abs($neighbor_x - $x) + abs($neighbor_y - $y) > 20 * [$block getDbUnitsPerMicron]} {
            puts [format "ECO: %s is %.1f um from the nearest register on %s" $name \
                [expr {(abs($neighbor_x - $x) + abs($neighbor_y - $y)) / double([$block getDbUnitsPerMicron])}] $root]
        }
    }
    if {$neighbor eq "NULL"} {
        error "ECO: no register on $root near $name"
    }
    [$inst findITerm CLK] connect [[$neighbor findITerm CLK] getNet]
    if {[$inst findITerm SE] ne "NULL"} {
        [$inst findITerm SE] connect [[$neighbor findITerm SE] getNet]
    }
    puts "ECO: $name clocked like [$neighbor getName] ([[[$neighbor findITerm CLK] getNet] getName])"
}

# Scan chains
# Each new scan register goes into the chain right after the nearest register of the core clock
# whose scan output feeds another register, so the chain count and the scan ports stay.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set linked 0
    foreach other_name [registers_near $x $y 400] {
        set other [find_inst $other_name]
        if {$other eq $inst || [$other findITerm SI] eq "NULL" || [[$other findITerm SI] getNet] eq "NULL" ||
                [string match *sync* $other_name]} {
            continue
        }
        set root [clock_root $other]
        while {[lindex $root 0] eq "gate"} {
            set root [clock_root [find_inst [lindex $root 1]]]
        }
        if {$root ne {port clk}} {
            continue
        }
        set link [[$other findITerm QN] getNet]
        set next {}
        foreach load [$link getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            continue
        }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "late_change_[regsub -all {\W} [$inst getName] _]_scan"]
            [$inst findITerm QN] connect $output
        }
        [$inst findITerm SI] connect $link
        set load [lindex $next 0]
        $load disconnect
        $load connect $output
        puts "ECO: [$inst getName] on the scan chain after $other_name, before [[$load getInst] getName]"
        set linked 1
        break
    }
    if {!$linked} {
        error "ECO: no scan chain link near [$inst getName]"
    }
}

# Fill under the new cells
# Fill cells near a new cell's first place make room for legalization. The places are binned on a
# 3 um grid, and each new cell frees the fill of its own bin and the eight around it. Fill marks the
# free sites, and the kept cells stay where they are, so where no row of that square holds a run of
# abutting fill at least two sites wider than the cell (a dense region), the square grows a bin at a
# time, up to 10 bins each way, until one does.
set fill_masters [dict create]
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    foreach master_name $::env(FILL_CELLS) {
        dict set fill_masters $master_name 1
    }
}
set bin [expr {3 * $dbu}]
set fill_bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $fill_masters [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    dict lappend fill_bins $key $inst
}
# Widest run of abutting fill in one row among the given bins
proc widest_fill_run {fill_bins keys} {
    set rows [dict create]
    foreach key $keys {
        if {[dict exists $fill_bins $key]} {
            foreach inst [dict get $fill_bins $key] {
                lassign [$inst getLocation] x y
                dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
            }
        }
    }
    set widest 0
    dict for {y spans} $rows {
        set run_start -1
        set run_end -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left != $run_end} {
                set run_start $left
            }
            set run_end $right
            set widest [expr {max($widest, $run_end - $run_start)}]
        }
    }
    return $widest
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_bins [dict create]
set widened 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $bin}]
    set bin_y [expr {$y / $bin}]
    set master [$inst getMaster]
    set need [expr {[$master getWidth] + 2 * $site_width}]
    for {set reach 1} {$reach <= 10} {incr reach} {
        set keys {}
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                lappend keys "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
            }
        }
        if {[widest_fill_run $fill_bins $keys] >= $need} {
            break
        }
    }
    set reach [expr {min($reach, 10)}]
    if {$reach > 1} {
        incr widened
    }
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            dict set free_bins "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]" 1
        }
    }
}
set fill_removed 0
foreach key [dict keys $free_bins] {
    if {[dict exists $fill_bins $key]} {
        foreach inst [dict get $fill_bins $key] {
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }
}
puts "ECO: $widened new cells found no run of fill wide enough in the nine bins around them"
puts "ECO: $fill_removed fill cells removed near the new cells"

# Legalization of the new cells only
proc legalize_new {label} {
    global start_insts block
    set moved 0
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $start_insts $name] && [dict get $start_insts $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr moved
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "ECO: $moved new or changed cells legalized ($label)"
}
legalize_new "first places"

# Guides and parasitics
# Incremental global routing gets no congestion report file, since it wrote that file under a garbled
# name in the checkout's root.
# The extracted parasitics of the start are read for every net that the edits left as it was; the
# others are estimated from incremental global routing.
global_route -end_incremental
estimate_parasitics -global_routing
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        lappend changed_nets $name
    }
}
set file [open $::env(RESULTS_DIR)/5_2_late_changed_nets.txt w]
puts $file [join [lsort $changed_nets] "\n"]
close $file
set file [open $::env(RESULTS_DIR)/5_2_late_renames.txt w]
foreach rename $late_change_renames {
    puts $file [join $rename " "]
}
close $file
exec python3 $::env(LATE_CHANGE_DIR)/late_spef.py $::env(RESULTS_DIR)/5_2_late_start.spef \
    $::env(RESULTS_DIR)/5_2_late_changed_nets.txt $::env(RESULTS_DIR)/5_2_late_renames.txt \
    $::env(RESULTS_DIR)/5_2_late_kept.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_late_kept.spef
}

proc late_report {label} {
    puts "ECO $label: setup worst slack [sta::worst_slack -max] ps over\
        [sta::endpoint_violation_count max] endpoints,\
        hold worst slack [sta::worst_slack -min] ps over [sta::endpoint_violation_count min] endpoints,\
        [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    foreach corner $::env(CORNERS) {
        puts "ECO $label: $corner setup [sta::worst_slack -max -corner $corner] ps,\
            hold [sta::worst_slack -min -corner $corner] ps"
    }
}

# Carry loop
proc carry_report {label} {
    set path [lindex [find_timing_paths -to [get_pins u_combine.carry_sum*/D] -path_delay max -sort_by_slack] 0]
    puts [format "ECO %s: carry loop setup slack %.2f ps at %s" $label [expr {[$path slack] * 1e12}] \
        [get_full_name [$path pin]]]
}
late_report "after the edit"
carry_report "after the edit"

# Repair of the new logic
# Every start cell and every net the edit left alone is held, so the repair can only size and buffer
# new cells and changed nets. The registers whose inputs changed stay free, since a hold buffer in
# front of one has to move its pin.
set changed_set [dict create]
foreach name $changed_nets {
    dict set changed_set $name 1
}
set held 0
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $changed_set [[$iterm getNet] getName]] &&
                [[$inst getMaster] isSequential]} {
            set free 1
        }
    }
    if {!$free} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed_set [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "ECO: $held start cells held for the repair"

global_route -start_incremental
repair_design -verbose
late_report "after the slew repair"
repair_timing -setup -verbose
late_report "after the setup repair"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 2
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
late_report "after the hold repair"
carry_report "after the repair"
legalize_new "after the repair"
global_route -end_incremental

foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# Nets to route again
# A net is routed again when its pins changed or one of its cells is new, moved or resized, and when
# incremental global routing took its wire away to route it around the new cells.
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] || [dict get $start_insts $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
    }
}
set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net] ||
        ([dict exists $start_wired $name] && [$net getWire] eq "NULL")}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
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
        lappend reroute $name
    }
}
set file [open $::env(RESULTS_DIR)/5_2_late_reroute.txt w]
puts $file [join [lsort $reroute] "\n"]
close $file

# Change list
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved "$name $location [$inst getLocation]"
    }
}
set removed {}
set fill_gone 0
dict for {name state} $start_insts {
    if {[$block findInst $name] eq "NULL"} {
        if {[dict exists $fill_masters [lindex $state 0]]} {
            incr fill_gone
        } else {
            lappend removed "$name [lindex $state 0]"
        }
    }
}
set file [open $::env(REPORTS_DIR)/5_2_late_change.txt w]
puts $file "Fill cells removed $fill_gone"
puts $file "Renamed registers [llength $late_change_renames]"
foreach rename $late_change_renames {
    puts $file "  [lindex $rename 0] -> [lindex $rename 1]"
}
foreach {title list} [list "Added cells" $added "Removed cells" $removed "Resized cells" $resized \
        "Moved cells" $moved "Nets routed again" $reroute] {
    puts $file "$title [llength $list]"
    foreach line [lsort $list] {
        puts $file "  $line"
    }
}
close $file
puts "ECO: [llength $added] cells added, [llength $removed] removed and $fill_gone fill cells,\
    [llength $resized] resized, [llength $moved] moved, [llength $reroute] nets to route again"

orfs_write_db $::env(RESULTS_DIR)/5_2_late_placed.odb
puts "ECO: wrote 5_2_late_placed.odb"
