# Parasitic extraction

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory, and this one is never written back
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal

# Extract once for each corner and scale the capacitance to it. The kit's
# rules are nominal, and its min and max rule sets lie 12% either side.
set stem $::env(EXTRACT_STEM)
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef ${stem}_$corner.spef
}
puts "extract: [file tail $stem] written at the slow, typical and fast corners"
