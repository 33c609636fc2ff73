# Parasitic extraction

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory, and this one is never written back
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_SPEF)] written"
