# Placement

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the grid and the slow corner
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/4_pdn.odb
source $::env(FLOW_DIR)/scripts/constraints.tcl

# Use the kit's wire parasitics, scaled to the slow corner as sign-off does
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# Keep the logic out of the channels between facing SRAMs while placing
# globally. Logic there joins cells north and south of the pair across
# the macros, where global routing has no room. Legalization and repair
# may still put capture registers and hold cells into them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[$a yMax] < [$b yMin] && [$b yMin] - [$a yMax] <= 2 * $channel * $dbu &&
        [$a xMin] == [$b xMin] && [$a xMax] == [$b xMax]} {
      set region [list [expr {double([$a xMin]) / $dbu}] [expr {double([$a yMax]) / $dbu}] \
        [expr {double([$a xMax]) / $dbu}] [expr {double([$b yMin]) / $dbu}]]
      create_blockage -region $region -soft
      puts "place: channel between [$lower getName] and [$upper getName] kept free while placing"
    }
  }
}

# Keep the logic out of a narrow gap between the core's west edge and a
# macro's halo while placing globally. The landing fence lies in that gap
# beside the dwell pair, and legalization pushes the cells that global
# placement put into the fence out into the rest of the gap: in signoff-6's
# narrow revision the butterfly multiplier was wedged into that 40 um gap
# beside dwell0, with its nets stretched over 100 to 250 um up and down the
# edge, on all 19 failing paths (-1.315 ns). The landing cells are held in
# place while placing, and legalization and repair may still use the gap.
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set gap_end [expr {[$box xMin] - round($macro_halo * $dbu)}]
  if {$gap_end > [$core xMin] && $gap_end - [$core xMin] < $channel * $dbu} {
    set region [list [expr {double([$core xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu - $macro_halo}] [expr {double($gap_end) / $dbu}] \
      [expr {double([$box yMax]) / $dbu + $macro_halo}]]
    create_blockage -region $region -soft
    puts "place: gap west of [$inst getName] kept free while placing ([format %.1f [expr {double($gap_end - [$core xMin]) / $dbu}]] um wide)"
  }
}

# Hold the landing flops and the cells between them and the stream pins in
# the landing fence while placing globally, so that the placer pulls their
# loads toward the west edge. Placed elsewhere and moved into the fence
# afterwards, in place-7 the landing flop land_offered drove 567 um to its
# first load, 0.2 pF after global routing, on the worst path (-0.695 ns).
proc landing_cells {} {
  set cells [get_fanout -from [get_ports -filter "direction == input" dwell_*] -only_cells -flat]
  set cells [concat $cells [get_fanin -to [get_ports dwell_ready] -only_cells -flat]]
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}
set fence [lindex [[$block findRegion dwell_landing] getBoundaries] 0]
set held [landing_cells]
set rows [expr {max(1, ([llength $held] + 3) / 4)}]
set index 0
set fence_dx [expr {[$fence xMax] - [$fence xMin]}]
set fence_dy [expr {[$fence yMax] - [$fence yMin]}]
foreach inst $held {
  # Beside its pin where it joins one, else spread over the fence, in four
  # columns
  set x [expr {[$fence xMin] + ($index % 4) * $fence_dx / 4}]
  set y [expr {[$fence yMin] + ($index / 4) * ($fence_dy - [[$inst getMaster] getHeight]) / $rows}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set y [expr {max([$fence yMin], min([$fence yMax] - [[$inst getMaster] getHeight], [$pin_box yMin]))}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr index
}
puts "place: [llength $held] landing cells held in the fence while placing globally"

# Place globally
global_placement -density $place_density -timing_driven -skip_io
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Bring the SRAM pin cells to the pins. The channels are kept empty while
# placing globally, so their capture registers and drivers would otherwise
# sit at the channel mouths, up to 400 um from the farthest pin, over the
# SRAM limits on output load and input slew.
source $::env(FLOW_DIR)/scripts/sram_pins.tcl
place_sram_pin_cells

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scripts/stitch.tcl

# Fail on an endpoint or a port that no constraint reaches
set unchecked [expr {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -generated_clocks]}]
foreach port [get_ports -filter "direction == output" *] {
  foreach path [find_timing_paths -to $port -unconstrained -path_delay max] {
    if {[$path is_unconstrained]} {
      puts "place: output [get_full_name $port] has no output delay"
      set unchecked 1
    }
  }
}
if {$unchecked} {
  error "place: the constraints leave endpoints unchecked"
}

# Buffer the ports and repair slew, capacitance and fanout. The 400 um wire
# limit costs about 17,000 um2 of buffers, but without it the wires that
# placement estimates at the 0.75 ns slew limit were extracted at up to
# 1.66 ns after routing (479 nets against 73).
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10

# Find the landing flops, the ready flop and the cells between them and the pins
set landing [landing_cells]

# Move them into the landing fence for the legalizer
set region [$block findRegion dwell_landing]
set fence [lindex [$region getBoundaries] 0]
set group [odb::dbGroup_create $region dwell_landing]
set fence_x [expr {([$fence xMin] + [$fence xMax]) / 2}]
set fence_y [expr {([$fence yMin] + [$fence yMax]) / 2}]
foreach inst $landing {
  $group addInst $inst
  $inst setLocation $fence_x [expr {max([$fence yMin], min([$fence yMax] - [[$inst getMaster] getHeight], [lindex [$inst getLocation] 1]))}]
}
puts "place: [llength [$group getInsts]] cells fenced at the west edge"

# Legalize
detailed_placement

# Repair setup at the slow corner, then legalize the new buffers and sizes
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 20

# Take out the single-load buffers that setup repair strings into chains of
# up to twenty on one path, then repair again by sizing alone. The chains
# cost over a nanosecond on the worst paths.
set chained {}
foreach inst [get_cells rebuffer*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] == 1} {
    lappend chained [get_full_name $inst]
  }
}
puts "place: [llength $chained] single-load buffers removed from repaired paths"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
detailed_placement
write_db $build/5_1_place.odb
