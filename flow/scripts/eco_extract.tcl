# Extraction of the routed database ahead of the ECO
# It runs in a session of its own, because extract_parasitics rewrites the
# router's pin patches into wires that the detailed router then refuses
# (DRT-1010, non-orthogonal wire).

read_db $::env(ECO_SOURCE_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
