# Effective constraints of one mode

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scripts/view_corners.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# Load every corner with its parasitics, so that the port budgets count
# from the register nearest the mean clock arrival at all three
define_corners {*}[dict keys $view_corners]
dict for {corner setting} $view_corners {
  foreach lib [dict get $setting libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
dict for {corner setting} $view_corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Write the mode's constraints as read on the built tree, with each
# reference pin resolved, so that the file stands alone
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $views/${design}_$mode.sdc
puts "sdc: $mode constraints written to $views/${design}_$mode.sdc"
