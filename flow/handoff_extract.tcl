read_db $::env(MRB_HANDOFF_ODB)

# one corner a session
# the platform ships one set of extraction rules, so every corner reads model 0
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MRB_HANDOFF_SPEF)
