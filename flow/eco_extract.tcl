# Parasitics of the routed database

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
puts "eco_extract: wrote $::env(OUTPUT_SPEF)"
