# Scan swap and outline from the synthesized netlist

source [file join [file dirname [info script]] scan_swap.tcl]

# Outline
# The core is a 4:1 strip sized so that cells and macros fill the floorplan's share of it.
# Scan flops are counted at their own size, since they are in place from here on. Synthesis
# buffers are left out, because the floorplan step removes them right after this.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match BUF* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# Once the outline is frozen, FLOORPLAN_CORE_SIZE holds it and the derivation is only printed
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_CORE_SIZE) width height
}

# Rows are 0.27 um and sites 0.054 um. The margin keeps the core on the row and M1 grids.
set row_height 0.27
set site_width 0.054
set margin 0.54
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($width / $site_width) * $site_width}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts "Outline derivation"
puts [format "  cells %.0f um2 + macros %.0f um2 = %.0f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "  core at %.0f%% = %.0f um2, %s:1 strip of %.2f x %.2f um" \
    $::env(FLOORPLAN_UTILIZATION) $core_area $aspect [expr {$aspect * sqrt($core_area / $aspect)}] [expr {sqrt($core_area / $aspect)}]]
puts [format "  on rows and sites %.3f x %.3f um (%.2f%%), die %.3f x %.3f um" \
    $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
