# Clock trees of the final layout at one corner

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scripts/view_corners.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(THREADS)

# Read the layout with this corner's cells and wires alone
foreach lib [dict get $view_corners $corner libs] {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/final_[lindex [split $corner _] 0].spef

# Sort the clock pins of registers, SRAMs and tree cells by clock
set limit $clock_slew_limit
set report [open $reports/final_clocks_$corner.txt w]
set registers [dict create clk {} pclk {}]
set over {}
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over "[get_full_name $pin] [format %.3f $slew]"
  }
  set cell [$pin instance]
  if {[get_property $pin lib_pin_name] eq "CLK" && [string match sg13g2_sdf* [get_property $cell ref_name]]} {
    dict lappend registers [get_full_name [get_property $pin clocks]] $pin
  }
}

# Write insertion delay and skew of the registers by clock
foreach clock {clk pclk} {
  set arrivals [lmap pin [dict get $registers $clock] {get_property $pin arrival_max_rise}]
  if {![llength $arrivals]} {
    error "clocks: no register clocked by $clock"
  }
  set shortest [tcl::mathfunc::min {*}$arrivals]
  set longest [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%s %s registers %d insertion_min %.3f insertion_max %.3f skew %.3f" \
    $corner $clock [llength $arrivals] $shortest $longest [expr {$longest - $shortest}]]
}

# Write the SRAM clock arrivals
foreach pin [get_pins -hierarchical */A_CLK] {
  puts $report [format "%s sram %s arrival %.3f slew %.3f" $corner [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Write the worst slew, and every pin over the sign-off limit at register clock pins
puts $report [format "%s clock_pins %d slew_max %.3f at %s limit %.3f over %d" $corner $count $worst $worst_pin $limit [llength $over]]
foreach line $over {
  puts $report "$corner over_limit $line"
}
close $report
puts "clocks: $corner, [llength $over] of $count clock pins over [format %.3f $limit] ns, worst [format %.3f $worst] ns at $worst_pin"
if {[llength $over]} {
  error "clocks: $corner, [llength $over] clock pins over the tree's slew limit of [format %.3f $limit] ns"
}
