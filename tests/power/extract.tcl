# Parasitics of a routed level

source flow/common.tcl
read_db $::env(DB)

# Extract with the platform's rules, as the flow does for the partition's views
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF)
