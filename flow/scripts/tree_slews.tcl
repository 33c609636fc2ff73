# Clock slews of the tree stage's layout on global routes
#
# Run by the tree stage in a session of its own, on the database that it
# writes (TREE_SLEW_DB): the layout is routed globally, and every clock pin
# over the tree stage's limits at the slow corner is written to
# TREE_SLEW_LIST as "instance pin slew register", worst first. The routes
# stay out of the tree stage's own session, whose later edits and estimates
# rest on the placement.

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(TREE_SLEW_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
source $::env(FLOW_DIR)/scripts/clock_tree.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

set clock_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
    incr clock_pins
  }
}
if {!$clock_pins} {
  error "tree_slews: no clock pins in the layout"
}
set slow [slow_tree_pins $tree_route_slew $tree_route_register_slew]
set list [open $::env(TREE_SLEW_LIST) w]
foreach entry $slow {
  lassign $entry iterm slew register
  puts $list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.4f $slew] $register]
}
close $list
puts "tree_slews: [llength $slow] of $clock_pins clock pins over the limits on the global routes"
