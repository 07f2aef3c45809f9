# Swap every plain flop for its scan twin (DFFHQN to SDFH)
# SDFH has only QN, like DFFHQN, so the functional wiring stays as it is. Flops with an
# asynchronous reset have no scan twin and stay plain, which leaves the reset synchronizers out.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        if {[string match DFF* $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm CLK] connect $clock_net
    if {$output_net ne "NULL"} {
        [$scan_inst findITerm QN] connect $output_net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [llength $plain] flops left plain"
foreach entry $plain {
    puts "  plain $entry"
}
