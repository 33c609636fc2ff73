# Floorplan

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design fonyod_mep
read_sdc $::env(FLOW_SDC)

# Remove the mapper's buffers before sizing the core
remove_buffers

# Sum the synthesized area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the base core that was fixed at RTL freeze. A change of cell area
# since then moves the utilization, not the outline.
set m $ring_margin
set core_width $base_core_width
set core_height $base_core_height
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, base core utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# Size the east strip from the base core. Round it up to whole sites, so
# that the product generator gets at least one eleventh and rows stay whole.
set strip_width [expr {ceil($core_width * $strip_fraction / 0.48 - 1e-6) * 0.48}]
set strip_x [expr {$m + $core_width - $strip_width}]
puts "floorplan: base core [format %.2f $core_width] um wide, east strip [format %.2f $strip_width] um from x [format %.2f $strip_x]"

# Cut the strip from the east side of the narrow revision
if {$revision eq "narrow"} {
  set core_width [expr {$core_width - $strip_width}]
}
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
puts "floorplan: $revision revision, die [format %.2f $die_width] x [format %.2f $die_height] um"

# Create the rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] \
  -site $site

# Create the routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the core as placed on rows
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um"

# Keep figures for the checks
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area
odb::dbDoubleProperty_create $block strip_x $strip_x
odb::dbDoubleProperty_create $block strip_width $strip_width
odb::dbStringProperty_create $block revision $revision

# Find the SRAMs by their instance names
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(dwell|work|spec)(\d)[^.]*\.u_macro$} [$inst getName] -> kind number]} {
    error "floorplan: SRAM [$inst getName] has no place in the floorplan"
  }
  dict set srams $kind$number $inst
}
set sram_master_db [[lindex [dict values $srams] 0] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# Place one SRAM on the site and row grid, rounding down
proc place_sram {name x y orientation} {
  upvar srams srams core_x0 core_x0 core_y0 core_y0
  set inst [dict get $srams $name]
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78 + 1e-6) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "floorplan: $name at [format %.2f $x] [format %.2f $y] $orientation"
}

# Working banks along the north and south core edges, pins toward the band
set row_x0 [expr {$core_x0 + $row_west_offset}]
set row_x1 [expr {$row_x0 + $sram_width + $row_gap}]
place_sram work0 $row_x0 [expr {$core_y1 - $sram_height}] R0
place_sram work1 $row_x1 [expr {$core_y1 - $sram_height}] R0
place_sram work2 $row_x0 $core_y0 MX
place_sram work3 $row_x1 $core_y0 MX

# Dwell pair at the west, spectrum pair west of the strip, facing across the
# channel. In the narrow revision the spectrum pair keeps its distance from
# the east edge and moves west with it: left at its base place, 20 um from
# the narrow core's edge, it walled the east pins and their output flops
# off from the logic, and global routing overflowed at the mouth of its
# channel (narrow-1: 594 overflows there, with 37.8% of the capacity used).
set upper_y [expr {$core_middle + $channel / 2.0}]
set lower_y [expr {$core_middle - $channel / 2.0 - $sram_height}]
set dwell_x [expr {$core_x0 + $dwell_west_offset}]
set spec_x [expr {$strip_x - $macro_halo - $sram_width - ($revision eq "narrow" ? $strip_width : 0.0)}]
place_sram dwell0 $dwell_x $upper_y R0
place_sram dwell1 $dwell_x $lower_y MX
place_sram spec0 $spec_x $upper_y R0
place_sram spec1 $spec_x $lower_y MX

# Keep cells out of the halos
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place a list of ports at a fixed pitch from a starting point
proc place_ports {names layer edge start pitch} {
  upvar die_width die_width die_height die_height
  set offset $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0.5 $offset] }
      east  { set location [list [expr {$die_width - 0.5}] $offset] }
      north { set location [list $offset [expr {$die_height - 0.5}]] }
      south { set location [list $offset 0.5] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.3 1.0} -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# Collect ports by pattern in bus order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Centre the stream ports on the west and east edges
set west [ports_matching dwell_*]
set east [ports_matching mom_*]
set west_start [expr {round(($die_height - ([llength $west] - 1) * $pin_pitch_side) / 2.0 / 0.42) * 0.42}]
set east_start [expr {round(($die_height - ([llength $east] - 1) * $pin_pitch_side) / 2.0 / 0.42) * 0.42}]
place_ports $west $pin_layer_side west $west_start $pin_pitch_side
place_ports $east $pin_layer_side east $east_start $pin_pitch_side

# Put APB on the north edge west of the work0 row
set north [ports_matching apb_*]
set north_start [expr {round(($row_x0 - $macro_halo - [llength $north] * $pin_pitch_top) / 0.48) * 0.48}]
if {$north_start < $core_x0} {
  error "floorplan: [llength $north] APB ports do not fit west of the work0 row"
}
place_ports $north $pin_layer_top north $north_start $pin_pitch_top

# Bring clk and rst_n in between work2 and work3
set gap_middle [expr {$row_x0 + $sram_width + $row_gap / 2.0}]
set clock_start [expr {round(($gap_middle - $pin_pitch_top / 2.0) / 0.48) * 0.48}]
place_ports {clk rst_n} $pin_layer_top south $clock_start $pin_pitch_top

# Put the other south ports west of the work2 row
set south {}
foreach name [ports_matching *] {
  if {![regexp {^(dwell_|mom_|apb_|clk$|rst_n$)} $name]} {
    lappend south $name
  }
}
set south_start [expr {round(($row_x0 - $macro_halo - [llength $south] * $pin_pitch_top) / 0.48) * 0.48}]
place_ports $south $pin_layer_top south $south_start $pin_pitch_top

# Reserve the landing fence at the west edge beside the dwell pins. Its
# flops join it after global placement, which cannot place a fenced group.
set fence_x0 [expr {round($core_x0 * $dbu)}]
set fence_x1 [expr {round(($core_x0 + $fence_width) * $dbu)}]
set fence_y0 [expr {round(($core_middle - $fence_height / 2.0) * $dbu)}]
set fence_y1 [expr {round(($core_middle + $fence_height / 2.0) * $dbu)}]
set region [odb::dbRegion_create $block dwell_landing]
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1

# Limit signal layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer

write_db $build/2_floorplan.odb
