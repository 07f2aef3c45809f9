# Clock tree figures at the slow corner in functional mode

read_db $::env(CLOCK_REPORT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SARDONYX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# Clock arrival at a register's clock pin in ps, midway between early and late (the derates
# apart), which is how the port budgets' mean register arrival is taken
proc clock_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach arrival [list $early $late] {
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "no clock arrival at $pin_name"
        }
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {label values} {
    if {[llength $values] == 0} {
        puts [format "%-34s none" $label]
        return
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    puts [format "%-34s %6d sinks  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" $label \
        [llength $values] [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    return $mean
}

source [file join [file dirname [info script]] clock_nets.tcl]
set domain_nets [dict create clk [clock_domain_nets clk] mgmt_clk [clock_domain_nets mgmt_clk]]

# Nets behind the clock gates
set gated_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_nets [dict merge $gated_nets [clock_domain_nets [[[$inst findITerm GCLK] getNet] getName]]]
    }
}

# Sinks by kind
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set pin_name clk
        set kind sram
    } elseif {[string match ICG* $master_name]} {
        set pin_name CLK
        set kind clock_gate
    } elseif {[$master isSequential]} {
        set pin_name CLK
        set kind register
    } else {
        continue
    }
    set clock_net [[$inst findITerm $pin_name] getNet]
    if {$clock_net eq "NULL"} {
        error "unclocked sink [$inst getName]/$pin_name"
    }
    if {$kind eq "register" && [dict exists $gated_nets [$clock_net getName]]} {
        set kind gated_register
    }
    set clock ""
    foreach name {clk mgmt_clk} {
        if {[dict exists [dict get $domain_nets $name] [$clock_net getName]]} {
            set clock $name
        }
    }
    if {$clock eq ""} {
        puts "Sink [$inst getName]/$pin_name is on no clock"
        continue
    }
    dict lappend kinds "$clock $kind" [clock_arrival "[$inst getName]/$pin_name"]
}
puts "Clock arrival at the slow corner, func, midway between early and late"
foreach key [lsort [dict keys $kinds]] {
    spread $key [dict get $kinds $key]
}

# Port registers
proc port_register_arrivals {pins} {
    set values {}
    set seen [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [string range $name 0 [expr {$slash - 1}]]
        if {[dict exists $seen $inst] || [llength [get_pins -quiet $inst/CLK]] != 1} {
            continue
        }
        if {[string match ICG* [get_property [get_cells $inst] ref_name]]} {
            continue
        }
        dict set seen $inst 1
        lappend values [clock_arrival $inst/CLK]
    }
    return $values
}
set ingress {rx_valid rx_peer* rx_keep* rx_last rx_eol rx_data*}
set credits {rx_credit*}
set egress_inputs {tx_ready}
set egress_outputs {tx_valid tx_data* tx_dense tx_group* tx_count* tx_end}
set port_values {}
foreach {label values} [list \
    "clk ingress registers" [port_register_arrivals [get_fanout -flat -endpoints_only -from [get_ports $ingress]]] \
    "clk egress input registers" [port_register_arrivals [get_fanout -flat -endpoints_only -from [get_ports $egress_inputs]]] \
    "clk credit registers" [port_register_arrivals [get_fanin -flat -startpoints_only -to [get_ports $credits]]] \
    "clk egress output registers" [port_register_arrivals [get_fanin -flat -startpoints_only -to [get_ports $egress_outputs]]]] {
    spread $label $values
    set port_values [concat $port_values $values]
}
spread "clk port registers, all" $port_values
source [file join [file dirname [info script]] port_registers.tcl]
report_port_registers [dict get $domain_nets clk] "clk port registers with the scan chain ends, late arrival"
set port_values [lsort -real $port_values]

# Buffers
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match clock_* $name]} {
        incr clock_buffers
    } elseif {[string match hold* $name]} {
        incr hold_buffers
    }
}
puts "Clock buffers $clock_buffers, hold buffers $hold_buffers"

# The port budgets' reference, midway between early and late over all registers
set clk_mean [mean_clock_arrival clk]
puts [format "Mean register arrival for the port budgets: clk %.1f ps, mgmt_clk %.1f ps" \
    $clk_mean [mean_clock_arrival mgmt_clk]]
puts [format "Port registers against that mean: %+.1f to %+.1f ps" \
    [expr {[lindex $port_values 0] - $clk_mean}] [expr {[lindex $port_values end] - $clk_mean}]]
report_clock_latency -clock {clk mgmt_clk}
