# Parasitics of the routed wires for the timing ECO
#
# Extracts a routed database (ECO_EXTRACT_DB) with the platform's OpenRCX rules and writes the SPEF
# (ECO_EXTRACT_SPEF), in a session of its own that writes no database: OpenROAD's extraction drops
# the router's patch wires, which hold short via landings to the minimum area, so a database
# written after it loses them. The ECO sessions read the SPEF. The physical repair reroutes only
# the nets it changes, and the flavor swaps move no wire, so the SPEF stays valid for the rest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
if {![env_var_exists_and_non_empty RCX_RULES]} {
    error "ECO: the platform gives no OpenRCX rules (RCX_RULES)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
puts "ECO: wrote $::env(ECO_EXTRACT_SPEF)"
