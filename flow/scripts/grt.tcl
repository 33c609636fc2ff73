# Global route

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the clock tree at both corners
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_dont_use $dont_use

# Take out the buffers that setup repair strings into chains: each buffer
# with a single load that drives or is driven by another such buffer. On
# the trees of place-8, repair at this stage strung up to 30 buf_1 on one
# path, and such chains made the worst paths after the second route
# (grt-2, -0.476 ns); with them taken out, grt-5 reached -0.214 ns. The
# buffers are taken out by database edits, since remove_buffers crashed
# here (signal 11) after repair on the global routes (grt-4).
proc single_load_buffer {inst prefix} {
  if {$inst eq "NULL" || ![string match ${prefix}* [$inst getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [[[$inst findITerm X] getNet] getBTerms]] == 0}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc net_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc remove_buffer_chains {prefix} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![single_load_buffer $inst $prefix]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    set load [net_load [[$inst findITerm X] getNet]]
    if {[single_load_buffer $driver $prefix] || [single_load_buffer $load $prefix]} {
      lappend chained [$inst getName]
    }
  }
  foreach name $chained {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "grt: [llength $chained] chained single-load buffers removed"
}

# Put a diode beside every SRAM input and beside every gate that an SRAM
# output drives. The SRAM abstract has no antenna figures, so the router's
# own antenna check cannot see these nets.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set protected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend protected $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend protected $load
        }
      }
    }
  }
}
set count 0
foreach iterm $protected {
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$count"]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr count
}
puts "grt: $count diodes at SRAM pins and their loads"
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/scripts/check_supplies.tcl

# Keep part of each layer free for the detailed router
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Route, failing on any overflow
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair slew, setup and hold on the global routes, then route again. The
# incremental mode stopped in its first repair move with GRT-0228 (an edge
# usage of 65,526), so the second route is a full one.
estimate_parasitics -global_routing
puts "grt: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
# Setup repair may buffer here. The global routes show the nets that detour
# round the SRAMs, which the placement estimate misses: on the routed
# layout of signoff-4 that estimate gave +0.075 ns where the extracted wires
# gave -0.708, with nets over 0.1 pF at up to twice their estimate. On the
# trees of place-7, repair by sizing alone reached -0.695 ns here and repair
# with buffering -0.114 ns before the second route, for 0.5% more area
# (grt-1). Repair without the rebuffering move, by splitting loads and
# cloning, reached only -0.481 ns on the trees of place-8 (grt-3).
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_last_gasp
remove_buffer_chains rebuffer
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/grt_congestion_repair.rpt -verbose

# Repair antennas by the technology rules
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/scripts/check_supplies.tcl
check_antennas -report_file $reports/grt_antennas.txt

# Report timing by corner on the routed estimate
estimate_parasitics -global_routing
set timing [open $reports/grt_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
  set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
  puts $timing "$corner setup_wns $setup tns $tns hold_wns $hold"
  puts "grt: $corner corner, setup $setup ns (tns $tns), hold $hold ns"
}
close $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/grt_hold.txt

write_db $build/7_grt.odb
