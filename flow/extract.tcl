# Extraction of a saved database, in a session of its own
# extract_parasitics orders the wires of every net again and drops the router's patch
# wires, so a block that has been extracted loses metal: in run flow10, which extracted
# inside the ECO stages and saved the result, 21,615 M2 minimum areas and 18,431 V1
# enclosures by M2 were short at sign-off. The ECO stages therefore extract their database
# in this script's session, which reads EXTRACT_DB, writes EXTRACT_SPEF and saves nothing.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
