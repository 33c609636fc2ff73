# Cell area account

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set report_file $::env(AREA_REPORT)
set_thread_count $::env(THREADS)

# Remove the last report, so that a failed run leaves none behind
file delete -force $report_file

# Find every stage's database before reading any
set stages {synth 2_floorplan 3_scan 4_pdn 5_1_place 5_place 6_cts 7_grt 8_route final}
set labels {synth synth 2_floorplan floorplan 3_scan scan 4_pdn pdn 5_1_place place
  5_place place_repair 6_cts cts 7_grt grt 8_route route final eco}
set missing {}
foreach stage $stages {
  set file [expr {$stage eq "synth" ? "$build/synth.v" : "$build/$stage.odb"}]
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "area: missing [join $missing {, }]"
}

# Drive-strength family of a master, such as sg13g2_nand2 for sg13g2_nand2_1.
# Buffers and delay cells are one family, because setup repair swaps a hold
# cell for a buffer.
proc family {cell} {
  if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $cell]} {
    return sg13g2_buffer
  }
  regsub {_\d+$} $cell {} base
  return $base
}

# Class of a cell in the synthesized netlist
proc synth_class {master} {
  set cell [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {![string match CORE* [$master getType]]} {
    return ""
  }
  switch -regexp -- $cell {
    {^sg13g2_tie(hi|lo)$} { return "tie cells" }
    {^sg13g2_buf_\d+$} { return "synthesis buffers" }
    {^sg13g2_s?lgcp_\d+$} { return "clock gates" }
    {^sg13g2_(s?df|dl[hl])\w*_\d+$} { return "flops (plain)" }
    default { return logic }
  }
}

# Class of a cell that a stage adds, from its name and master. The names are
# the ones each tool gives its cells (resizer prefixes, the generic clock
# tree's clkbuf, delaybuf and clkload of release 1.0, the flow's own tree
# builder's clock_tree and sram_clock_buffer, sram_diode and clock_pin_buffer).
proc added_class {stage name master} {
  set cell [$master getName]
  set buffer [regexp {^sg13g2_(buf|inv)_\d+$} $cell]
  set delay [regexp {^sg13g2_dlygate\w*_\d+$} $cell]
  if {[regexp {^FILLER_} $name]} {
    return [expr {[regexp {^sg13g2_(fill|decap)_\d+$} $cell] ? "fill" : ""}]
  }
  if {[regexp -nocase {tap} $cell]} {
    return tap
  }
  if {$cell eq $::antenna_diode} {
    if {[regexp {^sram_diode_\d+$} $name]} {
      return "diodes at SRAM pins, $stage"
    }
    if {[regexp {^ANTENNA_} $name]} {
      return "antenna repair diodes, $stage"
    }
    return ""
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return [expr {$buffer ? "port buffers, $stage" : ""}]
  }
  if {[regexp {^(wire|fanout|max_length|max_cap|load_slew)\d+$} $name -> prefix]} {
    return [expr {$buffer ? "repair_design $prefix, $stage" : ""}]
  }
  if {[regexp {^(rebuffer|split)\d*$} $name -> prefix]} {
    return [expr {$buffer ? "repair_timing $prefix, $stage" : ""}]
  }
  if {[regexp {^clone\d+$} $name]} {
    return "repair_timing clone, $stage"
  }
  if {[regexp {^hold\d+$} $name]} {
    return [expr {$buffer || $delay ? "hold buffers, $stage" : ""}]
  }
  if {[regexp {^clkbuf_} $name]} {
    return [expr {$buffer ? "clock tree buffers, $stage" : ""}]
  }
  if {[regexp {^delaybuf_} $name]} {
    return [expr {$buffer ? "clock delay buffers, $stage" : ""}]
  }
  if {[regexp {^clkload\d+$} $name]} {
    return [expr {$buffer ? "clock dummy loads, $stage" : ""}]
  }
  if {[regexp {^clock_pin_buffer_} $name]} {
    return [expr {$buffer ? "clock pin buffers, $stage" : ""}]
  }
  if {[regexp {^clock_tree_pad_} $name]} {
    return [expr {$buffer ? "clock pad buffers, $stage" : ""}]
  }
  if {[regexp {^(clock_tree_|sram_clock_buffer_)} $name]} {
    return [expr {$buffer ? "clock tree buffers, $stage" : ""}]
  }
  return ""
}

# Class of a master change, from the instance's first class and both masters
proc change_class {stage origin before after} {
  if {$stage eq "scan" && [regexp {^sg13g2_df} $before] && [regexp {^sg13g2_sdf} $after] &&
      [family $before] eq [string map {sg13g2_s sg13g2_} [family $after]]} {
    return "scan swap"
  }
  if {[family $before] ne [family $after]} {
    return ""
  }
  if {$origin in {logic "flops (plain)" "clock gates" "tie cells"}} {
    return "resized gates, $stage"
  }
  return "resized repair cells, $stage"
}

# Note a class the first time it is seen
proc note_row {row} {
  global rows
  if {$row ni $rows} {
    lappend rows $row
  }
}

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design fonyod_mep

set rows {}
set excluded {fill tap macros}
array set origin {}
array set area_of {}
array set master_of {}
array set changes {}
set previous {}

# Account one stage's block against the stage before
proc account {stage block} {
  global origin area_of master_of changes previous rows excluded area count added removed stage_total stage_utilization
  set dbu [$block getDefUnits]
  set present {}
  set unclassified {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set present $name 1
    if {![info exists origin($name)]} {
      set row [expr {$stage eq "synth" ? [synth_class $master] : [added_class $stage $name $master]}]
      if {$row eq ""} {
        lappend unclassified "$name ($cell)"
        continue
      }
      note_row $row
      set origin($name) $row
      set changes($name) [list $row $cell_area]
      if {$stage ne "synth"} {
        incr added($stage,$row)
      }
    } elseif {$master_of($name) ne $cell} {
      set row [change_class $stage $origin($name) $master_of($name) $cell]
      if {$row eq ""} {
        lappend unclassified "$name ($master_of($name) to $cell)"
        continue
      }
      note_row $row
      lappend changes($name) $row [expr {$cell_area - $area_of($name)}]
    }
    set master_of($name) $cell
    set area_of($name) $cell_area
    foreach {row part} $changes($name) {
      incr count($stage,$row)
      set area($stage,$row) [expr {[info exists area($stage,$row)] ? $area($stage,$row) + $part : $part}]
    }
  }
  if {[llength $unclassified]} {
    error "area: $stage has [llength $unclassified] cells in no class: [join [lrange $unclassified 0 9] {, }]"
  }

  # Forget the cells that this stage removed
  foreach name $previous {
    if {![dict exists $present $name]} {
      incr removed($stage,$origin($name))
      unset origin($name) area_of($name) master_of($name) changes($name)
    }
  }
  set previous [dict keys $present]

  # Sum the stage without fill, tap and macros
  set cells 0
  set stage_total($stage) 0.0
  foreach row $rows {
    if {$row in $excluded || ![info exists area($stage,$row)]} {
      continue
    }
    set stage_total($stage) [expr {$stage_total($stage) + $area($stage,$row)}]
    if {![regexp {^(scan swap|resized )} $row]} {
      incr cells $count($stage,$row)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set macros [expr {[info exists area($stage,macros)] ? $area($stage,macros) : 0.0}]
  set stage_utilization($stage) [expr {$core_area > 0 ? [format %.1f%% [expr {100.0 * ($stage_total($stage) + $macros) / $core_area}]] : "-"}]
  puts "area: $stage, $cells cells, [format %.0f $stage_total($stage)] um2 without fill and macros, utilization $stage_utilization($stage)"
}

# Account every stage in flow order
account synth [ord::get_db_block]
foreach stage [lrange $stages 1 end] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  account [dict get $labels $stage] [[$db getChip] getBlock]
  odb::dbDatabase_destroy $db
}

# Order rows by the stage that made them, then by kind
set kinds {logic "flops (plain)" "scan swap" "clock gates" "tie cells" "synthesis buffers"
  "port buffers" "repair_design fanout" "repair_design wire" "repair_design max_length"
  "repair_design max_cap" "repair_design load_slew" "repair_timing rebuffer" "repair_timing split"
  "repair_timing clone" "resized gates" "resized repair cells" "clock tree buffers"
  "clock delay buffers" "clock dummy loads" "clock pin buffers" "hold buffers"
  "diodes at SRAM pins" "antenna repair diodes" fill tap macros}
proc row_key {row} {
  global kinds stages labels
  set kind $row
  set stage -1
  if {[regexp {^(.*), (\w+)$} $row -> kind label]} {
    set stage [lsearch [lmap name $stages {dict get $labels $name}] $label]
  }
  return [format "%02d %02d" [expr {$stage + 1}] [lsearch $kinds $kind]]
}
set rows [lmap pair [lsort -index 0 [lmap row $rows {list [row_key $row] $row}]] {lindex $pair 1}]

# Print one table of a figure by class and stage
proc table {report title columns rows figure} {
  upvar #0 $figure value
  puts $report $title
  puts $report [format "%-38s" class][join [lmap column $columns {format %13s $column}] ""][format %13s change]
  foreach row $rows {
    set line [format "%-38s" $row]
    set numbers [lmap column $columns {expr {[info exists value($column,$row)] ? $value($column,$row) : 0}}]
    foreach number $numbers {
      append line [format %13.0f $number]
    }
    append line [format %13s [format %+.0f [expr {[lindex $numbers end] - [lindex $numbers 0]}]]]
    puts $report $line
  }
  puts $report ""
}

# Write the tables
set columns [lmap stage $stages {dict get $labels $stage}]
set counted [lmap row $rows {expr {$row in $excluded ? [continue] : $row}}]
set apart [lmap row $rows {expr {$row in $excluded ? $row : [continue]}}]
set report [open $report_file w]
puts $report "Cell area of [file tail $build] by class and stage, from $build"
puts $report "Each cell is counted in the class of the stage that added it. The scan swap and"
puts $report "resized rows hold the area that a change of master added to cells counted elsewhere."
puts $report ""
table $report "Area (um2) at each stage, by the class each cell came from" $columns [concat $counted $apart] area
table $report "Cells at each stage" $columns [concat $counted $apart] count

# Write the totals
set line [format "%-38s" "cells without fill and macros (um2)"]
foreach column $columns {
  append line [format %13.0f $stage_total($column)]
}
set growth [expr {$stage_total(eco) - $stage_total(synth)}]
append line [format %13s [format %+.0f $growth]]
puts $report $line
set line [format "%-38s" "utilization with macros"]
foreach column $columns {
  append line [format %13s $stage_utilization($column)]
}
puts $report $line
puts $report ""

# Sum the growth of each kind over the stages
puts $report "Growth from synth to eco by kind, every stage together"
puts $report [format "%-38s %10s %10s %8s" kind cells um2 share]
foreach kind $kinds {
  if {$kind in $excluded} {
    continue
  }
  set cells 0
  set grown 0.0
  foreach row $counted {
    if {$row eq $kind || [string match "$kind, *" $row]} {
      foreach {column sign} {eco 1 synth -1} {
        if {[info exists area($column,$row)]} {
          set grown [expr {$grown + $sign * $area($column,$row)}]
          incr cells [expr {$sign * $count($column,$row)}]
        }
      }
    }
  }
  if {$cells || $grown != 0.0} {
    puts $report [format "%-38s %+10d %+10.0f %7.1f%%" $kind $cells $grown [expr {100.0 * $grown / $growth}]]
  }
}
puts $report [format "%-38s %10s %+10.0f %7.1f%%" total "" $growth 100.0]
puts $report ""

# Write the cells each stage added and removed
puts $report "Cells added and removed by each stage"
foreach column [lrange $columns 1 end] {
  foreach row $rows {
    set plus [expr {[info exists added($column,$row)] ? $added($column,$row) : 0}]
    set minus [expr {[info exists removed($column,$row)] ? $removed($column,$row) : 0}]
    if {$plus || $minus} {
      puts $report [format "%-14s %-38s %+8d %+8d" $column $row $plus [expr {-$minus}]]
    }
  }
}
close $report
puts "area: [llength $rows] classes, report in $report_file"
