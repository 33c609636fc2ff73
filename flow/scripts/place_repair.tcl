# Placement repair

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the placement at the slow corner. Repair by sizing runs in a session
# of its own, because after remove_buffers in the placing session it made no
# move at all on the same database.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/5_1_place.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# Repair setup by sizing alone, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -skip_buffering
detailed_placement
check_placement -verbose
optimize_mirroring

# Connect the supplies of new cells and fail on an open one
global_connect
source $::env(FLOW_DIR)/scripts/check_supplies.tcl

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_design_area > $reports/place_area.txt
puts "place: worst slack [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "place: [llength [get_cells *]] cells, [format %.0f [sta::format_area [rsz::design_area] 0]] um2"

write_db $build/5_place.odb
write_def $build/5_place.def
