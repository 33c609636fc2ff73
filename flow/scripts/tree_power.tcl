# Clock tree power estimate

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scripts/view_corners.tcl
set build $::env(BUILD_DIR)
set stage $::env(TREE_POWER_STAGE)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the stage's layout at the typical corner
foreach lib [dict get $view_corners typ_1p20V_25C libs] {
  read_liberty $lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
if {$stage eq "6_cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Find the toggle rate of every tree cell from the domain it serves. A gated
# domain toggles at its gate's rate, every other tree cell at its clock's.
set block [ord::get_db_block]
set rates [dict create]
set domains [dict create]
proc mark_domain {net rate domain} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      dict set ::rates [$inst getName] $rate
      dict set ::domains [$inst getName] $domain
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        mark_domain $output $rate $domain
      }
    } elseif {$master eq $::clock_gate_cell} {
      set unit [lindex [split [$inst getName] .] 0]
      if {![dict exists $::gate_rates $unit]} {
        error "tree_power: no toggle rate for the gate of $unit"
      }
      mark_domain [[$inst findITerm GCLK] getNet] [expr {$rate * [dict get $::gate_rates $unit]}] $unit
    }
  }
}
foreach clock {clk pclk} {
  mark_domain [[$block findBTerm $clock] getNet] 1.0 $clock
}

# Sum the tree cells' power at their rates by cell
set total 0.0
set cells [dict create]
set by_domain [dict create]
dict for {name rate} $rates {
  set inst [sta::find_instance $name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  set power [expr {($internal + $switching) * $rate + $leakage}]
  set cell [get_property $inst ref_name]
  dict incr cells $cell
  set domain [dict get $domains $name]
  if {![dict exists $by_domain $domain]} {
    dict set by_domain $domain 0.0
  }
  dict set by_domain $domain [expr {[dict get $by_domain $domain] + $power}]
  set total [expr {$total + $power}]
}
set report [open $reports/tree_power_$stage.txt w]
dict for {cell count} $cells {
  puts $report "cells $cell $count"
}
dict for {domain power} $by_domain {
  puts $report [format "domain %s %.3f mW" $domain [expr {$power * 1e3}]]
}
puts $report [format "tree_power_mw %.3f" [expr {$total * 1e3}]]
close $report
puts [format "tree_power: %s, %d tree cells, %.3f mW at the typical corner" $stage [dict size $rates] [expr {$total * 1e3}]]
