# Detailed route of the physical repair, keeping every wire the repair did not take away
#
# Routes the nets whose wires the repair took away (flow/eco_repair.tcl). The router routes only
# nets without wires in its first three passes, but each pass still visits the whole die, so the
# route's time has a floor set by the block's size. Tried on a small block only so far.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 8}]

# Wires kept by the repair
# The checksum leaves out the rule entries and the default width flag of the coordinates, which
# the router drops when it writes a wire while its net has no nondefault rule.
proc wire_checksum {wire} {
    set sum 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        set opcode [$wire getOpcode $i]
        set base [expr {$opcode & 0x1f}]
        if {$base == 3} {
            continue
        }
        if {$base == 4 || $base == 5} {
            set opcode [expr {$opcode & ~0x40}]
        }
        set sum [expr {($sum * 31 + [$wire getData $i] * 7 + $opcode) & 0x7fffffff}]
    }
    return $sum
}
set kept [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set kept [$net getName] [wire_checksum [$net getWire]]
    }
}
puts "ECO: [dict size $kept] nets keep their wires"

# Clock rules off the kept wires
# The router reads a kept wire of a net with a nondefault rule (CTS_NDR_0) without its tapering
# at the pins, so it sees spacing violations at clock sinks it did not route itself and then
# reroutes clock nets and their neighbors to clear them. The rule is taken off the nets that
# keep their wires for the route and put back afterwards, together with a copy of each such
# wire. While it is off, new wires keep only the default spacing to those clock wires. Nets the
# repair took away keep their rule and are routed with it.
set ndr_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend ndr_nets [list $net [$net getNonDefaultRule] $copy]
        $net setNonDefaultRule NULL
    }
}
puts "ECO: nondefault rule off [llength $ndr_nets] routed nets for the route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Route
# On a routed database the router can stop with DRT-1231 on a pin whose net the repair never
# touched. Each such stop takes the wires off every net of that pin's cell, and the route
# starts again, up to ECO_ROUTE_ATTEMPTS times.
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
            dict unset kept [$net getName]
        }
    }
}

# Clock rules back
# A kept clock wire comes back from the router with the same shapes but without its rule
# entries, so the copy taken before the route replaces it.
suppress_message ODB 62
foreach entry $ndr_nets {
    lassign $entry net rule copy
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $kept [$net getName]] &&
            [wire_checksum $wire] == [dict get $kept [$net getName]]} {
        odb::dbWire_destroy $wire
        [odb::dbWire_create $net] append $copy
    }
    odb::dbWire_destroy $copy
}
unsuppress_message ODB 62
if {!$routed} {
    error "ECO: detailed routing still stopped after $attempts attempts"
}

# Kept wires unchanged
# Only the first three passes of the router leave routed nets alone. A violation still open
# after them lets later passes reroute a kept net, so such nets are listed for review.
set changed {}
dict for {name checksum} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_checksum [$net getWire]] != $checksum} {
        lappend changed $name
    }
}
set file [open $::env(REPORTS_DIR)/5_2_eco_rerouted_kept.txt w]
puts $file [join $changed "\n"]
close $file
puts "ECO: [llength $changed] of [dict size $kept] kept nets were rerouted by the router"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after the repair's route"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
puts "ECO: wrote 5_2_eco_route.odb"
