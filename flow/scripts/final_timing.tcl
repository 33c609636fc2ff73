# Timing of the final layout

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(THREADS)

# Read the final layout at both corners with its extracted wires
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef

# Report timing by corner
set timing [open $reports/final_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
  set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
  puts $timing "$corner setup_wns $setup tns $tns hold_wns $hold"
  puts "final: $corner corner, setup $setup ns (tns $tns), hold $hold ns"
}
close $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Report each SRAM's read path at the slow corner and the largest load on its outputs
set report [open $reports/final_sram.txt w]
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
  set name [get_full_name $macro]
  set outputs [get_pins $name/A_DOUT*]
  set path [lindex [find_timing_paths -through $outputs -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    error "final: no read path through $name"
  }
  set largest 0.0
  foreach pin $outputs {
    with_output_to_variable text "report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]"
    if {![regexp {Total capacitance: [\d.]+-([\d.]+)} $text -> load]} {
      error "final: no capacitance on [get_full_name $pin]"
    }
    set largest [expr {max($largest, $load)}]
  }
  set slack [sta::format_time [$path slack] 3]
  set load_ff [format %.1f [expr {$largest * 1000.0}]]
  puts $report "$name read_slack $slack largest_output_load_ff $load_ff"
  puts "final: $name read path slack $slack ns, largest A_DOUT load $load_ff fF"
}
close $report
