# Detailed route of the physical repair
#
# Routes the nets whose wires the repair took away (flow/eco_repair.tcl) and keeps every other
# wire. On a routed database the router can stop with DRT-1231 on a pin whose net the repair never
# touched, after it has worked out pin access afresh. Each such stop takes the wires off every net
# of that pin's cell, and the route starts again, up to ECO_ROUTE_ATTEMPTS times.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 8}]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

set routed 0
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        puts "ECO: routed on attempt $attempt"
        break
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "ECO: detailed routing stopped: $message"
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no cell for $pin"
    }
    puts "ECO: attempt $attempt stopped at $pin, whose cell's nets lose their wires"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {!$routed} {
    error "ECO: detailed routing still stopped after $attempts attempts"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the repair's route"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
puts "ECO: wrote 5_2_eco_route.odb"
