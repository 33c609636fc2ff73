# Final netlist

source $::env(FLOW_DIR)/settings.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# Leave the fill cells out of the logical netlist, keep them with the supplies
write_verilog -remove_cells $fill_cells $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
puts "netlist: $views/$design.v and $views/${design}_pg.v written"
