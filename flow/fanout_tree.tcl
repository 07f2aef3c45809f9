# Buffer tree for the scan enable, built by location after global placement
#
# The scan enable reaches every scan register and clock gate, some 29,000 loads on one net. The
# resizer's design repair buffers such a net by its Steiner tree, again after each repeater, and in
# run 12 that took most of the placement stage's 41 minutes of design repair. Here the loads are split
# by location, halving the longer side of their box each time, into groups of at most
# FANOUT_TREE_LEAF loads; a buffer at each group's centre drives it. The buffers' inputs are then
# grouped the same way, at most FANOUT_TREE_UPPER to a group, until that many or fewer are left for
# the net's own driver. Design repair then sizes and spaces buffers on nets of a few dozen loads.
# The flow leaves the scan enable's setup false (the constraints) and sign-off holds it constant in
# both modes, so the tree is judged by slew, capacitance and hold only.

namespace eval fanout_tree {
    variable leaf_size 32
    variable upper_size 12
    variable leaf_master BUFx4f_ASAP7_75t_L
    variable upper_master BUFx8_ASAP7_75t_L
    variable made_insts 0
}

# Split a list of {iterm x y} into groups of at most size, halving the longer side of the box
proc fanout_tree::split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

# Place an instance with its centre at (x, y), inside the core
proc fanout_tree::place_at {block inst x y} {
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set w [$master getWidth]
    set h [$master getHeight]
    set llx [expr {max([$core xMin], min([$core xMax] - $w, $x - $w / 2))}]
    set lly [expr {max([$core yMin], min([$core yMax] - $h, $y - $h / 2))}]
    $inst setLocation $llx $lly
    $inst setPlacementStatus PLACED
}

# Build the tree below net's driver; returns the number of buffers made
proc fanout_tree::build {block net prefix} {
    variable leaf_size
    variable upper_size
    variable leaf_master
    variable upper_master
    set db [ord::get_db]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set made 0
    set level 0
    set size $leaf_size
    set master [$db findMaster $leaf_master]
    while {[llength $sinks] > $upper_size} {
        set next {}
        set index 0
        foreach group [split_groups $sinks $size] {
            set name "${prefix}_l${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block "${name}_net"]
            set sx 0
            set sy 0
            foreach item $group {
                lassign $item iterm x y
                $iterm disconnect
                $iterm connect $group_net
                incr sx $x
                incr sy $y
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            place_at $block $buffer $cx $cy
            [$buffer findITerm Y] connect $group_net
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $cx $cy]
            incr made
            incr index
        }
        puts [format "Fanout tree: %s level %d, %d buffers (%s) for %d loads" $prefix $level \
            [llength $next] [$master getName] [llength $sinks]]
        set sinks $next
        set size $upper_size
        set master [$db findMaster $upper_master]
        incr level
    }
    return $made
}

# The net that drives the most scan-enable pins of scan registers and clock gates
proc fanout_tree::scan_enable_net {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SE]
        if {$pin eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {$net ne "NULL"} {
            dict incr counts [$net getName]
        }
    }
    set best ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    if {$best eq ""} {
        error "Fanout tree: no net drives a scan-enable pin"
    }
    return [$block findNet $best]
}

set fanout_tree_block [ord::get_db_block]
set fanout_tree_net [fanout_tree::scan_enable_net $fanout_tree_block]
set fanout_tree_loads [llength [$fanout_tree_net getITerms]]
set fanout_tree_made [fanout_tree::build $fanout_tree_block $fanout_tree_net scan_enable_tree]
puts "Fanout tree: [$fanout_tree_net getName] had $fanout_tree_loads pins, $fanout_tree_made buffers made,\
    [llength [$fanout_tree_net getITerms]] pins left on it"
