# Extraction of the routed top for the ECO stage, in a session that writes
# no database: a database written after extract_parasitics lost the router's
# patches (V1's 5_4_vt.odb kept 425 of 69,411 patch rectangles).
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set eco_input $::env(ECO_INPUT)
read_db $result_dir/$eco_input.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/$eco_input.spef
