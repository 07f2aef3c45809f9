# Layer capacity for global routing

# Run 5's first detailed routing pass left 34,000 of its 60,451 violations on M2 and 16,000 on M3,
# while global routing had filled M5, M6 and M7 to only 15%, 14% and 3% under the platform's flat
# 0.25. Holding more of M2 to M4 back sends longer nets up, where the router has room.
#
# Over an SRAM, which blocks M1 to M4, M6 is the only horizontal layer. Run 12's first route used
# 20.9% of M5, 28.7% of M6 and 5.5% of M7, yet its route after the slew repair left three gcells one
# track over on M6 above peer 4's upper SRAM, on that SRAM's read data bus (GRT-0116). M5 to M7 are
# held back by 0.1 instead of 0.2, which gives each gcell over a macro about one more M6 track.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.1

# Slew margin of the repair at global routing
# Run 8 met Liberty's 320 ps on global routing's estimate here, yet 236 pins reached up to 405 ps
# (1.27 times) on the routed wires at SS. Repair aims at 240 ps so that the routed slew stays in.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 25

# Setup margin of the repair at global routing
# On run 11's 293 worst endpoints the routed slack at SS came out from 40 ps under to 85 ps over global
# routing's estimate, 28 ps under or worse for one endpoint in twenty (make correlate). 30 ps of margin
# leaves those few to the flavor ECO.
set ::env(SETUP_SLACK_MARGIN) 30

# Legalization reach at global routing
# The release run's first global routing stopped in the stock legalization after repair_design
# (DPL-0036 on wire14930, one of 895 repair buffers, 1 of 120,846 cells): the stock search reaches
# 500 sites (27 um) across and 100 rows (27 um) up and down, and a repeater that repair_design puts
# on a net over an SRAM (33.25 x 46.8 um, in stacks) can lie farther than that from any free row.
# Legalization here searches up to 100 um in each direction. It takes the nearest free place first,
# so a cell that the stock reach would place lands where it did; only such a repeater goes farther,
# and the repairs after it see where it went.
if {[info commands ::grt_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::grt_stock_detailed_placement
    proc ::detailed_placement {args} {
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement {100 100}
        }
        uplevel 1 [list ::grt_stock_detailed_placement {*}$args]
    }
}

# Hold repair at global routing keeps off the fan-in of clock gate enables (flow/gate_enable_guard.tcl),
# whose scan inputs first get nets of their own
# The stage's own repair, a call with neither -setup nor -hold, runs as its setup repair and then its
# hold repair, each as the call would have run them, so that the guard can stand around the second;
# the hold session's call (flow/grt_hold.tcl) gets the guard around it as it is.
source [file join [file dirname [info script]] gate_enable_guard.tcl]
if {[info commands ::grt_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::grt_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {[lsearch -exact $args -setup] >= 0} {
            return [uplevel 1 [list ::grt_stock_repair_timing_helper {*}$args]]
        }
        if {[lsearch -exact $args -hold] < 0} {
            uplevel 1 [list ::grt_stock_repair_timing_helper -setup {*}$args]
            lappend args -hold
        }
        gate_enable_guard_split_scan
        gate_enable_guard_begin
        set status [catch {uplevel 1 [list ::grt_stock_repair_timing_helper {*}$args]} result options]
        gate_enable_guard_end
        return -options $options $result
    }
}
