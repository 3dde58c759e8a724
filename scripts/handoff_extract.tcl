# Parasitics of a level without a sign-off run

read_db $::env(HANDOFF_ODB)
puts "handoff_extract: [[ord::get_db_block] getName] with the platform's rules"

# Extract with the one model that the platform's rules hold
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff_extract: wrote $::env(HANDOFF_SPEF)"
