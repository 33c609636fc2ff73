# Final layout measurements

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set odb_file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "$build/final.odb"}]
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : "$build/reports/final_measure.txt"}]

source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $odb_file
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
puts "measure: $odb_file"

# Apply a deliberate fault for the self-test
if {[info exists ::env(MEASURE_DAMAGE)] && $::env(MEASURE_DAMAGE) ne ""} {
  puts "measure: damaged by $::env(MEASURE_DAMAGE)"
  source $::env(MEASURE_DAMAGE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set report [open $report_file w]
set failures 0

# Print and keep one verdict line
proc verdict {name ok detail} {
  upvar #0 report report failures failures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# Outline revision
set recorded [odb::dbStringProperty_find $block revision]
set recorded_revision [expr {$recorded eq "NULL" ? "none" : [$recorded getValue]}]
verdict "outline revision" [expr {$recorded_revision eq $revision}] \
  "measured as $revision, floorplanned as $recorded_revision"

# Strip of one eleventh of the base core width, rounded up to whole sites
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set strip_property [odb::dbDoubleProperty_find $block strip_width]
if {$strip_property eq "NULL"} {
  set strip_width [expr {ceil($core_width * $strip_fraction / 0.48 - 1e-6) * 0.48}]
  if {$revision eq "narrow"} {
    verdict "strip width" 0 "the floorplan recorded no strip width"
  } else {
    puts "measure: no strip width recorded, [format %.2f $strip_width] um from the core width"
  }
} else {
  set strip_width [$strip_property getValue]
  set base_core_width [expr {$core_width + ($revision eq "narrow" ? $strip_width : 0.0)}]
  set expected [expr {ceil($base_core_width * $strip_fraction / 0.48 - 1e-6) * 0.48}]
  verdict "strip width" [expr {abs($strip_width - $expected) < 0.001}] \
    "[format %.2f $strip_width] um [expr {$revision eq "narrow" ? "cut" : "kept free"}], base core [format %.2f $base_core_width] um wide needs [format %.2f $expected]"
}

# Die aspect of the base outline. The narrow die is measured with the
# strip given back, because only the strip may make it narrower.
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
if {$revision eq "base"} {
  set aspect [expr {$die_width / $die_height}]
  set detail "[format %.2f $die_width] x [format %.2f $die_height] um"
} else {
  set aspect [expr {($die_width + $strip_width) / $die_height}]
  set detail "[format %.2f $die_width] x [format %.2f $die_height] um, [format %.2f [expr {$die_width + $strip_width}]] um wide with the strip"
}
verdict "die aspect" [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.01}] \
  "$detail, ratio [format %.4f $aspect], target $aspect_ratio +-1%"

# Utilization at the start and as routed, fill left out
set target [expr {100.0 * ($revision eq "narrow" ? $narrow_utilization : $utilization)}]
set cell_area [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_area [odb::dbDoubleProperty_find $block synth_macro_area]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
  verdict utilization 0 "the floorplan recorded no synthesized area"
} else {
  set start [expr {100.0 * ([$cell_area getValue] + [$macro_area getValue]) / $core_area}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_fill_} [$master getName]]} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  verdict utilization [expr {abs($start - $target) <= 2.0}] \
    "[format %.1f $start]% at the floorplan (target [format %.0f $target] +-2), [format %.1f [expr {100.0 * $used / $core_area}]]% as routed"
}

# East strip free of macros and of north and south pins. In the narrow
# revision the core ends where the strip began, and only the ring margin
# lies east of it.
set strip_property [odb::dbDoubleProperty_find $block strip_x]
if {$strip_property eq "NULL"} {
  set strip_x [expr {[$core xMax] / $dbu - ($revision eq "base" ? $strip_width : 0.0)}]
} else {
  set strip_x [$strip_property getValue]
}
if {$revision eq "narrow"} {
  verdict "east edge" [expr {abs([$core xMax] / $dbu - $strip_x) < 0.001}] \
    "core ends at x [format %.2f [expr {[$core xMax] / $dbu}]] um, the base's strip begins at [format %.2f $strip_x] um"
}
set in_strip {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] / $dbu > $strip_x} {
    lappend in_strip [$inst getName]
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {([$shape yMin] == [$die yMin] || [$shape yMax] == [$die yMax]) && [$shape xMax] / $dbu > $strip_x} {
        lappend in_strip [$port getName]
      }
    }
  }
}
verdict "east strip" [expr {![llength $in_strip]}] \
  "x > [format %.2f $strip_x] um [expr {[llength $in_strip] ? "holds [lrange [lsort -unique $in_strip] 0 5]" : "holds no macro and no north or south pin"}]"

# TopMetal2 straps and pins in the database, the routed wires being
# checked in the GDS
set drawn 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr drawn
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr drawn
      }
    }
  }
}
verdict "TopMetal2 in the database" [expr {$drawn == 0}] "$drawn straps or pins on TopMetal2"

# Cell density in each channel between two facing SRAMs, where the capture
# registers and hold cells of their pins must fit
set channel_limit 0.85
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] <= [$b xMin] && [$b xMin] - [$a xMax] <= 2 * $channel * $dbu &&
        min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend channels [list "[$first getName] | [$second getName]" [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    }
    if {[$a yMax] <= [$b yMin] && [$b yMin] - [$a yMax] <= 2 * $channel * $dbu &&
        min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
      lappend channels [list "[$first getName] | [$second getName]" [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    }
  }
}
if {![llength $channels]} {
  verdict "channel density" 0 "no channel found between the SRAMs"
}
foreach channel $channels {
  lassign $channel names x0 y0 x1 y1
  set filled 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_fill_} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set density [expr {$filled / (double($x1 - $x0) * ($y1 - $y0))}]
  verdict "channel $names" [expr {$density <= $channel_limit}] \
    "[format %.0f [expr {($x1 - $x0) / $dbu}]] x [format %.0f [expr {($y1 - $y0) / $dbu}]] um, cell density [format %.2f $density], limit $channel_limit"
}

# Clock insertion delay and skew by corner, on the extracted wires
set clock_skew_limit 0.3
foreach corner {slow fast} {
  set spef $build/final_$corner.spef
  if {![file exists $spef]} {
    error "measure: no extracted parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
source $::env(FLOW_DIR)/scripts/clock_report.tcl
write_clock_report $build/reports/final_clocks.txt measure
set clocks [open $build/reports/final_clocks.txt]
foreach line [split [read $clocks] "\n"] {
  if {[regexp {^(\S+) (\S+) insertion_min (\S+) insertion_max (\S+) skew (\S+)} $line -> corner clock shortest longest skew]} {
    verdict "clock $clock $corner" [expr {$skew <= $clock_skew_limit}] \
      "insertion $shortest to $longest ns, skew $skew ns, limit $clock_skew_limit ns"
  }
}
close $clocks

close $report
if {$failures} {
  puts "measure: $failures failed"
  exit 1
}
puts "measure: all passed"
