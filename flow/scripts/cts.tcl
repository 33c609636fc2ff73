# Clock tree

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the placement at both corners
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $build/5_place.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# Remove buffers that setup repair put on the clock nets before the tree
# existed. Behind one of them a gated branch would get no tree of its own.
set clock_buffers {}
foreach inst [get_cells *] {
  if {[string match sg13g2_buf_* [get_property $inst ref_name]] && [sta::is_clock [get_pins -of_objects $inst -filter "direction == input"]]} {
    lappend clock_buffers [get_full_name $inst]
  }
}
puts "cts: [llength $clock_buffers] buffers removed from the clock nets"
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}

source $::env(FLOW_DIR)/scripts/sram_clock.tcl
source $::env(FLOW_DIR)/scripts/clock_tree.tcl
set block [ord::get_db_block]
set sram_clocks [detach_sram_clocks]

# Build both trees. Every register of a clock sits the same number of
# buffers below its gate or its clock's own subtree root, and the gates and
# the ungated root hang from the same hub.
set ::tree_keepout_boxes [tree_keepouts]
set clk_entries [build_clock_tree clk $tree_levels_clk]
set pclk_entries [build_clock_tree pclk $tree_levels_pclk]
detailed_placement

# Time the tree. Cells made by database edits are timed only once the
# network is read again.
set ::clock_tree_built 1
sta::network_changed
source $::env(FLOW_DIR)/scripts/constraints.tcl

# Hang the SRAMs on the trunk ahead of their registers
attach_sram_clocks $sram_clocks $sram_clock_lead $tree_balanced_spread
detailed_placement

# Size up, split or repeat the driver of every tree pin whose slew on the
# global routes would be over the limit
feed_slow_tree_pins

# Delay the early domains and subtrees to the latest register
set ::tree_pad_count 0
balance_clock clk $clk_entries
balance_clock pclk $pclk_entries
report_sram_leads

report_tree $reports/cts_tree.txt

# Count port budgets from the built tree
source $::env(FLOW_DIR)/scripts/constraints.tcl
estimate_parasitics -placement
puts "cts: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold_before_repair.txt

# Repair slew on the moved nets, setup on the worst endpoints by sizing, then
# hold at both corners with a margin. Setup repair with buffering strings
# chains of single-load buffers here as at placement.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Repair setup once more, because hold buffers hung on the nets of long
# paths load their drivers, and take back any hold that this costs
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Legalize the repair and connect its supplies
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/scripts/check_supplies.tcl

# Report timing by corner
estimate_parasitics -placement
set timing [open $reports/cts_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
  set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
  puts $timing "$corner setup_wns $setup tns $tns hold_wns $hold"
  puts "cts: $corner corner, setup $setup ns (tns $tns), hold $hold ns"
}
close $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_hold.txt

# Report insertion delay, skew and clock slew by clock and corner
source $::env(FLOW_DIR)/scripts/clock_report.tcl
write_clock_report $reports/cts_clocks.txt cts

write_db $build/6_cts.odb
