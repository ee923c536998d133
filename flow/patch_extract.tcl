# Parasitics of the routed database, for the patch's edit session
read_db $::env(FLOW_IN)

# Extraction rewrites every wire and drops the router's patches, so this session
# writes no database. The edit session reads the SPEF instead.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $::env(PATCH_DIR)
write_spef $::env(PATCH_DIR)/routed.spef
