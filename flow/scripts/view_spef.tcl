# Parasitics at one corner

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scripts/view_corners.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# Extract with the flow's rules and scale to the corner
set scale [dict get $view_corners $corner capacitance_scale]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor $scale -gndc_factor $scale
set file $views/${design}_$corner.spef
write_spef $file

# Fail where nothing was written, as on a database without routed wires
if {![file exists $file] || [file size $file] == 0} {
  error "spef: no parasitics written for $corner from $::env(VIEWS_DB)"
}
puts "spef: $corner with capacitance scaled by $scale written"
