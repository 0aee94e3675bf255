# Parasitics of the routed wires, for the timing ECO
#
# Extraction rewrites how the database encodes every wire (stacked vias without
# a point between them, 45,293 of them in run 016), and a database written after
# it broke the deck's M1 to M3 rules tens of thousands of times and lost 18 short
# M2 stubs from the GDS. This session writes the SPEF only; the ECO reads it
# into a database that was never extracted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
