# Abstract LEF

set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# Obstruct every layer that the block uses over its whole area, so that the
# top level routes across it on TopMetal2 alone
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "lef: $views/$design.lef written"
