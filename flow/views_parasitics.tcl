read_db $::env(VIEWS_DATABASE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
