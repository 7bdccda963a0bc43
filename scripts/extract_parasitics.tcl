# Parasitics of the routed layout, from the platform's extraction rules

read_db $::env(CHECK_DB)

# The kit's rules hold one process corner, so every timing corner reads this one file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
