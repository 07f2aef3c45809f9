# Parasitics of the final layout, extracted with the platform's OpenRCX rules

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Routed database only
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {!$routed} {
    error "VIEWS: 6_final.odb holds no routed net to extract"
}

# Via resistance
# The rules give no via resistance. The cuts take it from the database, where the flow wrote the
# platform's values (setRC.tcl), as sign-off's extraction uses them. Without them every via would
# count as a short, so a database that lacks them is refused.
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0} {
        error "VIEWS: 6_final.odb gives the cut layer $name no resistance"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# ASAP7 has one set of rules, so the three corners share these parasitics, as they do in sign-off.
# TT and FF are hard links to the SS file.
set spef $::env(VIEWS_DIR)/sardonyx_are_SS.spef
write_spef $spef
foreach corner {TT FF} {
    file delete $::env(VIEWS_DIR)/sardonyx_are_$corner.spef
    file link -hard $::env(VIEWS_DIR)/sardonyx_are_$corner.spef $spef
}
