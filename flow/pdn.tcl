# Power grid: M1 and M2 follow-pins, M7 straps over stacked vias, an M8 mesh and M9 straps
#
# Each via connects two straps of one net in one grid, so that no stack passes through a strap of
# the other net. The rails' stacks end on M7: a stack from an 18 nm rail up to M9 leaves M8
# pieces shorter than the 40 nm minimum and V8 cuts off their fixed sizes. Cut pitches keep V6,
# V7 and V8 spacing legal (45, 45 and 57 nm).

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Strap pitch
# The block is held to the drop limit at no less than PDN_POWER_MW at 0.7 V. We take the M9
# straps as fed only at their ends on the two long edges, each carrying the current of its
# share of the width, and give them two thirds of the limit. The rails and stacked vias take
# well under the rest (printed below). M9 is 0.401 ohm a square.
set supply 0.7
set current [expr {$::env(PDN_POWER_MW) * 1e-3 / $supply}]
set limit [expr {$::env(PDN_DROP_PCT) / 100.0 * $supply}]
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_sheet 0.401
set strap_share [expr {2.0 / 3.0 * $limit}]
set pitch_max [expr {$strap_share * 8.0 * $strap_width * $core_width / ($strap_sheet * $current * $core_height)}]
set pitch [expr {floor($pitch_max / 0.54) * 0.54}]
set strap_drop [expr {$strap_sheet / $strap_width * $current * $pitch / $core_width * $core_height / 8.0}]

# M7 straps are narrow (0.288 um, an odd multiple of the 32 nm minimum) and at one and a half
# times the M9 pitch, since M7 also carries signals. Run 8's grid at twice the pitch dropped 8.4%
# at clock buffers in the leaf channels, 83% of it in the rails.
set m7_width 0.288
set m7_pitch [expr {1.5 * $pitch}]

# Rails are M1 and M2 follow-pins in parallel (1.268 and 0.832 ohm a square, 18 nm wide), fed
# from both ends by stacks one M7 pitch apart. Rails stop at the macro halos, so the channel ends
# get straps of their own (below). The cut resistances summed for a stack are those of a stack
# from M2 to M9, which bounds the stack to M7 with the strap vias above it. Cells draw what the
# macros leave, 6 mW each.
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
set cell_current [expr {max(0.0, $::env(PDN_POWER_MW) - 6.0 * $macro_count) * 1e-3 / $supply}]
set rail_ohms [expr {1.0 / (0.018 / 1.268 + 0.018 / 0.832)}]
set rail_current [expr {$cell_current / ($core_width * $core_height - $macro_area) * 0.54}]
set rail_drop [expr {$rail_ohms * $rail_current * $m7_pitch * $m7_pitch / 8.0}]
set stack_drop [expr {$rail_current * $m7_pitch * (17.2 * 3 + 11.8 * 2 + 8.2 * 2 + 6.3)}]

puts "Grid derivation"
puts [format "  %.0f mW at %.2f V is %.0f mA, limit %.0f%% = %.1f mV a rail" \
    $::env(PDN_POWER_MW) $supply [expr {$current * 1e3}] $::env(PDN_DROP_PCT) [expr {$limit * 1e3}]]
puts [format "  M9 straps %.2f um wide over %.1f um, fed at both ends: pitch at most %.2f um, taken %.2f um" \
    $strap_width $core_height $pitch_max $pitch]
puts [format "  drop: straps %.1f mV, rails %.2f mV, stacks %.2f mV" \
    [expr {$strap_drop * 1e3}] [expr {$rail_drop * 1e3}] [expr {$stack_drop * 1e3}]]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Stacked vias from the rails are held to one cut across, so that the vertical signal layers
# keep their tracks under each M7 strap. The channel-end straps make up for the cuts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 8}] \
    -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $strap_width}] -extend_to_boundary

# Channel ends
# A VDD and VSS pair sits just inside each end of the rails, beside every macro column edge that
# faces a channel and at both core edges. Without it a rail in a leaf channel can run 14 um past
# its last stack, which is too far for the clock buffers placed there.
set end_gap 0.6
set end_inset 0.35
set end_width [expr {2 * $m7_width + $end_gap}]
set core_x [expr {[$core xMin] / $dbu}]
set end_pairs [list [list $end_inset 1] [list [expr {$core_width - $end_inset - $end_width}] -1]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_free 1
    set east_free 1
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {abs([$other_box xMax] - [$box xMin]) < 5 * $dbu} { set west_free 0 }
        if {abs([$other_box xMin] - [$box xMax]) < 5 * $dbu} { set east_free 0 }
    }
    set west [expr {[$box xMin] / $dbu - $core_x - $::env(MACRO_ROWS_HALO_X) - $end_inset - $end_width}]
    set east [expr {[$box xMax] / $dbu - $core_x + $::env(MACRO_ROWS_HALO_X) + $end_inset}]
    if {$west_free && $west > 0} { lappend end_pairs [list $west -1] }
    if {$east_free && $east + $end_width < $core_width} { lappend end_pairs [list $east 1] }
}

# A pair that would come within a gap of a core strap moves into the channel, past that strap.
set core_straps {}
for {set x [expr {$m7_pitch / 8}]} {$x < $core_width} {set x [expr {$x + $m7_pitch / 2}]} { lappend core_straps $x }
set end_offsets {}
foreach pair $end_pairs {
    lassign $pair offset direction
    set moved 1
    while {$moved} {
        set moved 0
        foreach strap $core_straps {
            if {$strap + $m7_width + $end_gap > $offset && $strap - $end_gap < $offset + $end_width} {
                set offset [expr {$direction > 0 ? $strap + $m7_width + $end_gap : $strap - $end_gap - $end_width}]
                set moved 1
            }
        }
    }
    lappend end_offsets $offset
}
foreach offset [lsort -real -unique $end_offsets] {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -offset $offset -pitch [expr {2 * $end_width}] \
        -spacing $end_gap -number_of_straps 1 -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 1 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro pins
# The SRAMs' M4 supply stripes join the M7 straps that cross them.
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M7} -max_columns 4 -cut_pitch {0.114 0.114}
