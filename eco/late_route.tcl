# Detailed route of the late change in windows of the database
#
# The router needs over 40 GB for a pass over the whole block, and about 30 GB for each full area of
# the block that a window covers, so the nets of the late change are routed in groups, each in a copy
# of the database cut down to a small window around the group: cells outside it and the wires of
# nets that do not reach into it are taken away. A group's new wires are written out as path
# elements (eco/late_wires.tcl) and put into the whole database by eco/late_merge.tcl before the
# next group is routed on it, so later groups see the wires of earlier ones.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] late_wires.tcl]
set group_index $::env(LATE_CHANGE_GROUP)
set input [expr {$group_index == 0 ? "5_2_late_placed.odb" : "5_2_late_routed_[expr {$group_index - 1}].odb"}]
read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(RESULTS_DIR)/5_2_late_reroute.txt]
set all_reroute [dict create]
foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
        dict set all_reroute $name 1
    }
}
close $file

# Groups
# Nets whose boxes, widened by LATE_CHANGE_WINDOW_UM on each side, overlap fall into one group. A net
# longer than LATE_CHANGE_LONG_UM (the new signal from the combine to the register block) joins only
# other long nets, so that the short groups' windows do not take in everything along its way.
set margin [expr {int($::env(LATE_CHANGE_WINDOW_UM) * $dbu)}]
set long [expr {int($::env(LATE_CHANGE_LONG_UM) * $dbu)}]
set boxes {}
dict for {name unused} $all_reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name to route"
    }
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    set shapes {}
    foreach iterm [$net getITerms] {
        lappend shapes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend shapes [$bterm getBBox]
    }
    foreach box $shapes {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set kind [expr {$x_max - $x_min > $long || $y_max - $y_min > $long ? "long" : "short"}]
    lappend boxes [list $kind [list $name] [expr {int($x_min) - $margin}] [expr {int($y_min) - $margin}] \
        [expr {int($x_max) + $margin}] [expr {int($y_max) + $margin}]]
}

# Groups of one kind whose boxes overlap are merged. Long nets join only long nets. Routed one by
# one, the late change's eight long nets would take eight windows of 35 to 55 um by 60 to 125 um and a
# session each (the first short group's took 14 minutes: loading and cutting the database, pin access
# and the first two passes over the window); they overlap one another, so they now share one window.
proc boxes_overlap {a b} {
    lassign $a kind_a names_a a_x_min a_y_min a_x_max a_y_max
    lassign $b kind_b names_b b_x_min b_y_min b_x_max b_y_max
    return [expr {$kind_a eq $kind_b && $a_x_max >= $b_x_min && $a_x_min <= $b_x_max &&
        $a_y_max >= $b_y_min && $a_y_min <= $b_y_max}]
}

proc merge_boxes {a b} {
    lassign $a kind names_a a_x_min a_y_min a_x_max a_y_max
    lassign $b kind names_b b_x_min b_y_min b_x_max b_y_max
    return [list $kind [concat $names_a $names_b] [expr {min($a_x_min, $b_x_min)}] [expr {min($a_y_min, $b_y_min)}] \
        [expr {max($a_x_max, $b_x_max)}] [expr {max($a_y_max, $b_y_max)}]]
}

# Merged boxes can reach groups met before, so the merge repeats until no two groups overlap
set groups $boxes
set changed 1
while {$changed} {
    set changed 0
    set result {}
    foreach group $groups {
        set joined 0
        for {set i 0} {$i < [llength $result]} {incr i} {
            if {[boxes_overlap [lindex $result $i] $group]} {
                lset result $i [merge_boxes [lindex $result $i] $group]
                set joined 1
                set changed 1
                break
            }
        }
        if {!$joined} {
            lappend result $group
        }
    }
    set groups $result
}

# Short groups first, west to east, then the long ones
set ordered {}
foreach kind {short long} {
    foreach group [lsort -integer -index 2 $groups] {
        if {[lindex $group 0] eq $kind} {
            lappend ordered $group
        }
    }
}
set file [open $::env(RESULTS_DIR)/5_2_late_groups.txt w]
puts $file [llength $ordered]
close $file
foreach group $ordered {
    lassign $group kind names x_min y_min x_max y_max
    puts [format "ECO: %s group of %d nets in (%.1f %.1f) to (%.1f %.1f) um" $kind [llength $names] \
        [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
        [expr {$y_max / double($dbu)}]]
}
lassign [lindex $ordered $group_index] kind names window_x_min window_y_min window_x_max window_y_max
set reroute [dict create]
foreach name $names {
    dict set reroute $name 1
}
puts [format "ECO: group %d of %d (%s nets), %d nets to route in the window (%.1f %.1f) to (%.1f %.1f) um" \
    $group_index [llength $ordered] $kind [dict size $reroute] [expr {$window_x_min / double($dbu)}] \
    [expr {$window_y_min / double($dbu)}] [expr {$window_x_max / double($dbu)}] [expr {$window_y_max / double($dbu)}]]

proc overlaps_window {x_min y_min x_max y_max} {
    global window_x_min window_y_min window_x_max window_y_max
    return [expr {$x_max >= $window_x_min && $x_min <= $window_x_max && $y_max >= $window_y_min &&
        $y_min <= $window_y_max}]
}

proc inside_window {x_min y_min x_max y_max} {
    global window_x_min window_y_min window_x_max window_y_max
    return [expr {$x_min >= $window_x_min && $x_max <= $window_x_max && $y_min >= $window_y_min &&
        $y_max <= $window_y_max}]
}

# Box of a wire's points
# The coordinates are read from the encoding (x after opcode 4, y after opcode 5); vias and patches
# reach less than a micron beyond them, which the window's margin covers.
proc wire_box {wire} {
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    for {set i 0} {$i < [$wire length]} {incr i} {
        set op [expr {[$wire getOpcode $i] & 0x1f}]
        if {$op == 4} {
            set x [$wire getData $i]
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
        } elseif {$op == 5} {
            set y [$wire getData $i]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
        }
    }
    return [list $x_min $y_min $x_max $y_max]
}

# Checksum of a kept wire's shapes
# The router writes back the wires of nets whose nondefault rule was taken off for the route (below)
# without their rule entries and default width flags, though it did not route them: ten clock nets
# leaving the marker window came back so. This checksum leaves both out, as flow/eco_route.tcl's does,
# and the wire type of each path too (standing nets' wires are FIXED in the copy), so only a wire
# whose shapes changed counts as changed.
proc wire_shape_checksum {wire} {
    set sum 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        set opcode [$wire getOpcode $i]
        set base [expr {$opcode & 0x1f}]
        if {$base == 3} {
            continue
        }
        if {$base == 4 || $base == 5} {
            set opcode [expr {$opcode & ~0x40}]
        } elseif {$base <= 2} {
            set opcode $base
        }
        set sum [expr {($sum * 31 + [$wire getData $i] * 7 + $opcode) & 0x7fffffff}]
    }
    return $sum
}

# Cut down to the window
# A kept wire that leaves the window is recorded, so that the route can be checked to have left it
# alone. Nets of later groups are taken away like nets outside the window.
set kept [dict create]
set crossing [dict create]
set nets_removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $reroute $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [wire_box $wire]
        if {[overlaps_window {*}$box]} {
            dict set kept $name [wire_shape_checksum $wire]
            if {![inside_window {*}$box]} {
                dict set crossing $name 1
            }
            continue
        }
    } elseif {![dict exists $all_reroute $name]} {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[overlaps_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] &&
                    [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "ECO: net $name in the window has no wire and is not listed for routing"
            }
        }
    }
    odb::dbNet_destroy $net
    incr nets_removed
}
set insts_removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![overlaps_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
        incr insts_removed
    }
}
puts "ECO: window keeps [dict size $kept] routed nets ([dict size $crossing] leave it),\
    $nets_removed nets and $insts_removed cells taken away"

# Die of the copy
# The router lays its workers over the whole die, empty or not (a window of a tenth of the block
# still took over 9 GB on the whole die), so the copy's die, rows, ports and gcell grid shrink to the
# window, snapped to the gcell grid so that the guides keep their gcells.
set grid [$block getGCellGrid]
set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
# The die also takes in the whole of every cell kept because it overlaps the window: a cell that
# the die clipped left the pins beyond the edge unreachable, and a standing net ending on such a pin
# failed the router's connectivity check though its wiring was fixed (DRT-0206 on net7358 in the
# late change's 2,871-net window: driver inside, far pin at x 368.334 um on a cell across the
# die's edge at 368.22 um). Cells in the widened ring that do not overlap the window stay taken away,
# and an SRAM macro is still cut at the edge.
set die [$block getDieArea]
set cells_x_min $window_x_min
set cells_y_min $window_y_min
set cells_x_max $window_x_max
set cells_y_max $window_y_max
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set cells_x_min [expr {min($cells_x_min, [$box xMin])}]
    set cells_y_min [expr {min($cells_y_min, [$box yMin])}]
    set cells_x_max [expr {max($cells_x_max, [$box xMax])}]
    set cells_y_max [expr {max($cells_y_max, [$box yMax])}]
}
set x_low [expr {max([$die xMin], $cells_x_min / $step_x * $step_x)}]
set y_low [expr {max([$die yMin], $cells_y_min / $step_y * $step_y)}]
set x_high [expr {min([$die xMax], ($cells_x_max + $step_x - 1) / $step_x * $step_x)}]
set y_high [expr {min([$die yMax], ($cells_y_max + $step_y - 1) / $step_y * $step_y)}]
puts [format "ECO: copy's die (%.2f %.2f) to (%.2f %.2f) um, holding every kept cell whole" \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
    [expr {$y_high / double($dbu)}]]
$block setDieArea [odb::new_Rect $x_low $y_low $x_high $y_high]
$block setCoreArea [odb::new_Rect $x_low $y_low $x_high $y_high]
$grid resetGrid
$grid addGridPatternX $x_low [expr {($x_high - $x_low) / $step_x + 1}] $step_x
$grid addGridPatternY $y_low [expr {($y_high - $y_low) / $step_y + 1}] $step_y
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} {
        odb::dbRow_destroy $row
    }
}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
        odb::dbBTerm_destroy $bterm
    }
}

# A net that leaves the window lost the pins outside it, and the router rejects its guides (DRT-0222),
# so such nets keep their wires but lose their guides.
dict for {name unused} $crossing {
    [$block findNet $name] clearGuides
}

# Kept nets whose guides reach the window's edge lose them too and stand as they are: a kept guide
# that the new die clipped to a sliver on its edge stopped track assignment (DRT-0406, in the window
# of the two nets of a corner spacing marker). The other kept nets keep their guides, so the router
# may move them to make room: with every kept net's guides cleared, the late change's 2,871-net
# window ended with 48 shorts on M2 between new and kept wires. A kept net without guides that the
# router rips up beside a marker it cannot clear stops the route (DRT-0255, DRT-1231), and so can a
# kept net that it moves (DRT-0206); eco/eco.mk answers with another try in which that net stands
# (below), or with fewer passes. The cut itself leaves such markers: the router's
# checker (drt::check_drc) found 226 on the marker window's copy before any route, 207 of them of
# minimum area on M1 pins of cells that the new die's west edge clips, the rest end-of-line and
# spacing markers on kept wires. Sign-off's DRC of the whole merged layout judges the result.
set standing $crossing
set edge_nets 0
dict for {name unused} $kept {
    if {[dict exists $crossing $name]} {
        continue
    }
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] <= $x_low || [$box xMax] >= $x_high || [$box yMin] <= $y_low || [$box yMax] >= $y_high} {
            $net clearGuides
            dict set standing $name 1
            incr edge_nets
            break
        }
    }
}

# Kept nets on which an earlier try of this group stopped (DRT-0206, a pin left unconnected when the
# router moved the net; DRT-0255, no path), listed by eco/eco.mk, lose their guides as well.
set frozen_nets 0
set frozen_file $::env(RESULTS_DIR)/5_2_late_frozen_$group_index.txt
if {[file exists $frozen_file]} {
    set file [open $frozen_file]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && [dict exists $kept $name] && ![dict exists $standing $name]} {
            $net clearGuides
            dict set standing $name 1
            incr frozen_nets
        }
    }
    close $file
}
# Kept nets with a pin on which an earlier try stopped for want of an access point (DRT-1231), listed
# by eco/eco.mk, lose their wires in the copy and are routed again from their guides. The router
# computes no access point for pins whose net it reads routed, and stops when it then rips up such a
# net; it did so on the 60-pin scan enable net8764 in run 12's second window, in the third pass,
# whether the net could move or stood as fixed wiring. A net of this list that stands is left as it is.
set unwired [dict create]
set unwired_file $::env(RESULTS_DIR)/5_2_late_unwired_$group_index.txt
if {[file exists $unwired_file]} {
    set file [open $unwired_file]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && [dict exists $kept $name] && ![dict exists $standing $name] &&
                [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
            odb::dbWire_destroy [$net getWire]
            dict set unwired $name 1
        }
    }
    close $file
}
puts "ECO: [dict size $unwired] kept nets lose their wires and are routed again"
puts "ECO: [dict size $crossing] kept nets that leave the window, $edge_nets whose guides reach its edge and\
    $frozen_nets listed after earlier tries are not routed; the other\
    [expr {[dict size $kept] - [dict size $crossing] - $edge_nets - $frozen_nets}] may be routed again"

# Standing nets' wires as fixed wiring
# The router rips up kept nets beside markers that it cannot clear, with or without guides, and a net
# that the cut left without its far pins then fails its connectivity check (DRT-0206: net7358, which
# leaves the late change's 2,871-net window, in that window's second pass). Each standing net's wire
# is therefore written again in the copy with every path of the FIXED wire type. On the corner
# spacing window this routed the two nets with no marker left, and the router's checker found the
# same 30 markers on a box of the merged database as on S14's, which sign-off passed; turning the
# wires into special wiring instead let the router short the new nets to them or crashed its write
# of access points (runs/e01_late_change.rst). Only the copy changes; the merge takes no wire of a
# standing net.
dict for {name unused} $standing {
    set net [$block findNet $name]
    set elements {}
    foreach element [wire_elements [$net getWire]] {
        if {[lindex $element 0] eq "path"} {
            lset element 3 FIXED
        }
        lappend elements $element
    }
    odb::dbWire_destroy [$net getWire]
    dict set standing $name [wire_shape_checksum [encode_wire $net $elements]]
}
puts "ECO: the wires of the [dict size $standing] standing nets are fixed wiring in the copy"

# Clock rules off the kept wires, as in flow/eco_route.tcl
# The router reads a kept wire of a net with a nondefault rule without its tapering at the pins and
# then sees spacing violations at clock sinks that it did not route itself.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_late_drc_$group_index.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The router also rips up kept nets beside markers that it cannot clear, even without guides, and
# then stops on them: in the marker window's 18th pass (DRT-0255, no path for a kept net) and in the
# late change's second window's 8th pass (DRT-1231, no access point on a kept scan enable pin). The
# listed nets are routed in the first passes (in the first window, 338 markers after the first pass,
# 251 after the second and 236 after the eleventh, none of them on a listed net), so the route ends
# after LATE_CHANGE_ROUTE_ITERATIONS passes.
lappend route_args -droute_end_iter $::env(LATE_CHANGE_ROUTE_ITERATIONS)
# A stop on a kept pin without access point (DRT-1231) names the pin only; the net on it is logged,
# so that eco/eco.mk can run the group again with that net standing (run 12's second window stopped
# so in its third pass, on the 60-pin scan enable net8764).
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $kept [[$iterm getNet] getName]]} {
                puts "ECO: no access point on kept net [[$iterm getNet] getName] at $pin"
            }
        }
    }
    error "ECO: detailed routing stopped: $message"
}

# Markers of the router's checker that name a listed net
# The cut's own markers name kept nets only; sign-off's DRC of the merged layout is the judge.
set file [open $::env(REPORTS_DIR)/5_2_late_drc_$group_index.rpt]
set markers 0
set listed 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr markers
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $reroute $name]} {
                incr listed
                break
            }
        }
    }
}
close $file
puts "ECO: the router's checker left $markers markers in the window, $listed of them on the nets routed here"

# Nets with new wires
set written {}
set disturbed {}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $standing $name]} {
        if {$wire eq "NULL" || [wire_shape_checksum $wire] != [dict get $standing $name]} {
            lappend disturbed $name
        }
        continue
    }
    if {[dict exists $reroute $name]} {
        if {$wire eq "NULL"} {
            error "ECO: net $name was not routed"
        }
        lappend written $net
    } elseif {[dict exists $unwired $name] && $wire eq "NULL"} {
        error "ECO: kept net $name, whose wire was taken off, was not routed"
    } elseif {[dict exists $kept $name] && ($wire eq "NULL" || [wire_shape_checksum $wire] != [dict get $kept $name])} {
        if {[dict exists $crossing $name]} {
            lappend disturbed $name
        }
        lappend written $net
    }
}
if {[llength $disturbed] > 0} {
    error "ECO: the router changed [llength $disturbed] standing nets: [lrange $disturbed 0 9]"
}

set file [open $::env(RESULTS_DIR)/5_2_late_wires_$group_index.tcl w]
puts $file "# Written by eco/late_route.tcl"
foreach net $written {
    puts $file [list [$net getName] [wire_checksum [$net getWire]] [wire_elements [$net getWire]]]
}
close $file
puts "ECO: wrote 5_2_late_wires_$group_index.tcl, [llength $written] nets,\
    [expr {[llength $written] - [dict size $reroute]}] of them routed again by the router beside the new ones"
