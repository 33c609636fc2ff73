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
set_routing_layers -signal $min_signal_layer-$max_signal_layer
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
set block [ord::get_db_block]

# Move each clock gate to the centroid of its registers, so that the tree
# below it starts from the middle of its sinks
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set box [[$sink getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} {
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    puts "cts: [$gate getName] moved to the centroid of its $count registers"
  }
}
detailed_placement

# Build the clk and pclk trees. Leaf clusters stay within the fanout limit,
# and the trunks get a buffer every 200 um. At 100 um the trunk buffers made
# up most of 2.6 ns of insertion delay, and at 250 um the root of a gated
# tree drove 16 loads against the kit's limit of 8. buf_8 leaves without
# dummy loads saved 43,000 um2, but left the pclk root with 32 loads in
# signoff-4. Without non-default rules, because repair after the tree can
# stop on them (ODB-0445).
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# Drive each trunk from a strong buffer at its pin. The tree builder puts its
# root at the middle of the sinks, so the port's own driver would otherwise
# charge the whole trunk from the south edge.
foreach clock {clk pclk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {[ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
  set y [expr {[ord::dbu_to_microns [$core yMin]] + 5.0}]
  insert_buffer -buffer_cell $cts_root_buffer -net $clock -location [list $x $y] \
    -buffer_name clock_pin_buffer_$clock -net_name ${clock}_trunk
}

# Legalize the tree buffers
estimate_parasitics -placement
detailed_placement

# Hang the SRAMs on the built tree ahead of their registers. The tree
# builder balances them against the registers with chains of up to twenty
# delay buffers, which are removed.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
estimate_parasitics -placement
set sram_clocks [detach_sram_clocks]
remove_unloaded_buffers
attach_sram_clocks $sram_clocks $sram_clock_lead
buffer_far_clock_sinks $clock_sink_reach $clock_leaf_buffer
split_clock_fanout $cts_cluster_size $cts_root_buffer
detailed_placement

# Count port budgets from the built tree
source $::env(FLOW_DIR)/scripts/constraints.tcl
estimate_parasitics -placement
puts "cts: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold_before_repair.txt

# Repair slew on the moved nets, setup on the worst endpoints by sizing, then
# hold at both corners with a margin. Setup repair with buffering strings
# chains of single-load buffers here as at placement.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -repair_tns $setup_repair_tns -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Repair setup once more, because hold buffers hung on the nets of long
# paths load their drivers, and take back any hold that this costs
repair_timing -setup -repair_tns $setup_repair_tns -skip_buffering -skip_last_gasp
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
