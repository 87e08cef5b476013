# Parasitics of the routed database for the ECO stage. The database is not
# written again, because extraction drops the router's patches.
read_db build/flow/droute.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/flow/droute.spef
