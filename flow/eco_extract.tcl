# Parasitics of the routed wires for the timing ECO
#
# Extracts the router's database with the platform's OpenRCX rules and writes the SPEF, in a session
# of its own that writes no database: OpenROAD's extraction drops the router's patch wires, which
# hold short via landings to the minimum area, so a database written after it loses them. The ECO
# session (flow/eco.tcl) reads this SPEF; its flavor swaps move no wire, so the SPEF stays valid.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
if {![env_var_exists_and_non_empty RCX_RULES]} {
    error "ECO: the platform gives no OpenRCX rules (RCX_RULES)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
puts "ECO: wrote 5_2_eco.spef"
