# Macro columns along the strip, shared by the macro and pin scripts

# Columns from west to east. Each leaf column is two peers' stacks facing one channel, the
# west stack mirrored, and the center column is the two window SRAMs facing the formatter.
# Returns {column {x orientation}} in um, with y the south edge of every stack.
proc strip_columns {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / $dbu}]
    set core_right [expr {[$core xMax] / $dbu}]
    set core_bottom [expr {[$core yMin] / $dbu}]
    set width [macro_size 0]
    set channel $::env(LEAF_CHANNEL_WIDTH)
    set site 0.054

    # West half, back to back from the west end
    set x [expr {$core_left + $::env(WEST_END_WIDTH)}]
    set columns {}
    foreach {name orientation gap} {p0 MY 0 p1 R0 1 p2 MY 0 p3 R0 1 window0 MY 0} {
        set x [expr {$x + $gap * $channel}]
        set x [expr {$core_left + ceil(($x - $core_left) / $site - 1e-6) * $site}]
        dict set columns $name [list $x $orientation]
        set x [expr {$x + $width}]
    }

    # East half, back to back from the east edge
    set x $core_right
    foreach {name orientation gap} {p7 R0 0 p6 MY 1 p5 R0 0 p4 MY 1 window1 R0 0} {
        set x [expr {$x - $width - $gap * $channel}]
        set x [expr {$core_left + floor(($x - $core_left) / $site + 1e-6) * $site}]
        dict set columns $name [list $x $orientation]
    }

    # M4 tracks run every 0.048 um from 0.012, so the south edge sits on that grid to put the
    # macro pins on track.
    set y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
    dict set columns south $y
    return $columns
}

# Width (0) or height (1) of the SRAM macro, in um
proc macro_size {axis} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
            return [expr {($axis ? [$master getHeight] : [$master getWidth]) / $dbu}]
        }
    }
    error "no macro in the design"
}
