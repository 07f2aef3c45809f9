# Detailed routing, with the router's own schedule of passes but smaller tiles where it rips up everything
# (PRE_DETAIL_ROUTE_TCL, with ROUTE_TILE_GCELLS set)
#
# The flow's stage script runs the router's fixed schedule. Its passes that rip up and route
# everything (the first three, and later ones now and then) sweep the die in tiles of 7 by 7 gcells,
# and the router keeps the work of up to 1,024 tiles in memory before it commits them. With jemalloc,
# which hands freed pages back, run 13's first pass rose to 38 to 43 GB inside each such batch and fell
# to 6 to 9 GB between them, so the peak is the batch's working set, which follows the tiles' area.
# Here those passes use tiles of ROUTE_TILE_GCELLS gcells; every other pass is the router's own, in
# order, with its costs. A first-pass trial with 5 on run 13's global routing (fourteen threads, with
# a sign-off beside its last quarter) peaked at 39.4 GB against 43.3 GB, left 65,125 markers against
# 47,023, and reached 80% of the pass a fifth later, so the flow leaves ROUTE_TILE_GCELLS unset and the
# router's own schedule runs. The router's own loop also widens the tiles of its marker passes while its
# workers report congestion; that growth is not reachable from a script, so the marker passes keep
# 7 gcells. This hook routes in the stage's own session, on the database that the stage script has
# loaded, runs the checks that the stage script runs after its route, and then lets the stage script
# write the database without routing again (SKIP_DETAILED_ROUTE).

if {![env_var_exists_and_non_empty ROUTE_TILE_GCELLS]} {
    return
}
if {![grt::have_routes]} {
    error "Route: the database holds no global routes"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# The router's schedule (its strategy table, 65 passes): size offset mazeEndIter workerDRCCost
# workerMarkerCost workerFixedShapeCost markerDecay ripupMode followGuide, with ripupMode 0 for marker
# passes, 1 for rip-up of everything and 2 for rip-up near markers; the costs are the router's shape
# cost (8) and marker cost (32) times its factors
set schedule {
    {7 0 3 8 0 8 0.950 1 1}  {7 -2 3 8 8 8 0.950 1 1}  {7 -5 3 8 8 8 0.950 1 1}
    {7 0 8 8 32 16 0.950 0 0}  {7 -1 8 8 32 16 0.950 0 0}  {7 -2 8 8 32 16 0.950 0 0}
    {7 -3 8 8 32 16 0.950 0 0}  {7 -4 8 8 32 16 0.950 0 0}  {7 -5 8 8 32 16 0.950 0 0}
    {7 -6 8 8 32 16 0.950 0 0}  {7 0 8 16 32 24 0.950 0 0}  {7 -1 8 16 32 24 0.950 0 0}
    {7 -2 8 16 32 24 0.950 0 0}  {7 -3 8 16 32 24 0.950 0 0}  {7 -4 8 16 32 24 0.950 0 0}
    {7 -5 8 16 32 32 0.950 0 0}  {7 -6 8 16 32 32 0.950 0 0}  {7 -3 8 8 32 32 0.950 1 0}
    {7 0 8 32 32 32 0.950 0 0}  {7 -1 8 32 32 32 0.950 0 0}  {7 -2 8 32 32 80 0.950 0 0}
    {7 -3 8 32 32 80 0.950 0 0}  {7 -4 8 32 32 80 0.950 0 0}  {7 -5 8 8 32 80 0.950 2 0}
    {7 -6 8 32 32 80 0.950 0 0}  {5 -2 8 8 32 80 0.950 1 0}  {7 0 8 64 64 80 0.950 0 0}
    {7 -1 8 64 64 80 0.950 0 0}  {7 -2 8 64 64 80 0.950 0 0}  {7 -3 8 64 64 80 0.950 0 0}
    {7 -4 8 8 32 400 0.950 2 0}  {7 -5 8 64 64 400 0.950 0 0}  {7 -6 8 64 64 400 0.950 0 0}
    {3 -1 8 8 32 400 0.950 1 0}  {7 0 8 128 128 400 0.950 0 0}  {7 -1 8 128 128 400 0.950 0 0}
    {7 -2 8 128 128 400 0.950 0 0}  {7 -3 8 8 32 400 0.950 2 0}  {7 -4 8 128 128 400 0.950 0 0}
    {7 -5 8 128 128 400 0.950 0 0}  {7 -6 8 128 128 800 0.990 0 0}  {3 -2 8 8 32 800 0.990 1 0}
    {7 0 16 128 128 800 0.990 0 0}  {7 -1 16 128 128 800 0.990 0 0}  {7 -2 16 8 32 800 0.990 2 0}
    {7 -3 16 128 128 800 0.990 0 0}  {7 -4 16 128 128 800 0.990 0 0}  {7 -5 16 128 128 800 0.990 0 0}
    {7 -6 16 128 128 800 0.990 0 0}  {3 0 8 8 32 800 0.990 1 0}  {7 0 32 256 256 800 0.999 0 0}
    {7 -1 32 8 32 800 0.999 2 0}  {7 -2 32 256 256 800 0.999 0 0}  {7 -3 32 256 256 800 0.999 0 0}
    {7 -4 32 256 256 800 0.999 0 0}  {7 -5 32 256 256 800 0.999 0 0}  {7 -6 32 256 256 800 0.999 0 0}
    {3 -1 8 8 32 800 0.999 1 0}  {7 0 64 8 32 800 0.999 2 0}  {7 -1 64 512 512 800 0.999 0 0}
    {7 -2 64 512 512 800 0.999 0 0}  {7 -3 64 512 512 800 0.999 0 0}  {7 -4 64 512 512 800 0.999 0 0}
    {7 -5 64 512 512 800 0.999 0 0}  {7 -6 64 512 512 800 0.999 0 0}
}
set tile $::env(ROUTE_TILE_GCELLS)

set t0 [clock seconds]
log_cmd detailed_route {*}$route_args -single_step_dr
set pass 0
foreach entry $schedule {
    lassign $entry size offset maze drc marker fixed decay mode guide
    if {$mode == 1 && $size == 7} {
        set size $tile
        set offset [expr {max($offset, 1 - $tile)}]
    }
    drt::step_dr $size $offset $maze $drc $marker $fixed $decay $mode $guide
    set markers [drt::detailed_route_num_drvs]
    puts "Route: pass $pass, tiles of $size gcells, $markers markers,\
        [expr {[clock seconds] - $t0}] s"
    incr pass
    if {$markers == 0} {
        break
    }
    # A trial's last pass (ROUTE_END_ITERATION in flow/flow.mk), as the router's -droute_end_iter
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] && $pass > $::env(DETAILED_ROUTE_END_ITERATION)} {
        break
    }
}
drt::step_end

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    if {[repair_antennas]} {
        error "Route: antenna repair changed the routed design; this hook routes only once"
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed] && ![env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    error "Design has unrouted nets."
}
report_design_area
puts "Route: routed in $pass passes"
set ::env(SKIP_DETAILED_ROUTE) 1
