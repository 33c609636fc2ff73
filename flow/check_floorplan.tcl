# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD_DIR)/5_place.odb"}]
read_db $odb_file
read_sdc $::env(FLOW_SDC)
puts "check: $odb_file"

# Apply a deliberate fault for the self-test
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "check: damaged by $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# Print one verdict line
proc verdict {name ok detail} {
  upvar failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Outline revision
set recorded [odb::dbStringProperty_find $block revision]
set recorded_revision [expr {$recorded eq "NULL" ? "none" : [$recorded getValue]}]
verdict "outline revision" [expr {$recorded_revision eq $revision}] \
  "checked as $revision, floorplanned as $recorded_revision"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set aspect [expr {$die_width / $die_height}]
if {$revision eq "base"} {
  verdict "die aspect" [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.01}] \
    "[format %.1f $die_width] x [format %.1f $die_height] um, ratio [format %.4f $aspect], target $aspect_ratio +-1%"
} else {
  puts "check: die [format %.1f $die_width] x [format %.1f $die_height] um, ratio [format %.4f $aspect], not checked in the narrow revision"
}
set margins [list $core_x0 $core_y0 [expr {$die_width - $core_x1}] [expr {$die_height - $core_y1}]]
set margin_spread [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
verdict "ring margin" [expr {$margin_spread < 0.01}] "[lmap m $margins {format %.2f $m}] um"

# Strip of one eleventh of the base core width, rounded up to whole sites
set recorded [odb::dbDoubleProperty_find $block strip_width]
if {$recorded eq "NULL"} {
  verdict "strip width" 0 "the floorplan recorded no strip width"
} else {
  set strip_width [$recorded getValue]
  set base_core_width [expr {$core_x1 - $core_x0 + ($revision eq "narrow" ? $strip_width : 0.0)}]
  set expected [expr {ceil($base_core_width * $strip_fraction / 0.48 - 1e-6) * 0.48}]
  verdict "strip width" [expr {abs($strip_width - $expected) < 0.001}] \
    "[format %.2f $strip_width] um [expr {$revision eq "narrow" ? "cut" : "kept free"}], base core [format %.2f $base_core_width] um wide needs [format %.2f $expected]"
}

# Starting utilization from the synthesized netlist
set cell_area [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_area [odb::dbDoubleProperty_find $block synth_macro_area]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
  verdict utilization 0 "the floorplan recorded no synthesized area"
} else {
  set target [expr {100.0 * ($revision eq "narrow" ? $narrow_utilization : $utilization)}]
  set start [expr {100.0 * ([$cell_area getValue] + [$macro_area getValue]) / $core_area}]
  verdict utilization [expr {abs($start - $target) <= 2.0}] \
    "[format %.1f $start]% at the floorplan, target [format %.0f $target] +-2"
}
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
puts "check: [format %.1f [expr {100.0 * $placed / $core_area}]]% as placed"

# Macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(dwell|work|spec)\d} [$inst getName] name
    dict set macros $name $inst
  }
}
verdict "macro count" [expr {[dict size $macros] == 8}] "[lsort [dict keys $macros]]"

# Macro legality
set legal 1
set detail "inside the core and on the manufacturing grid"
dict for {name inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    set detail "$name leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    set legal 0
    set detail "$name is off the 5 nm grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    set detail "$name is [$inst getPlacementStatus]"
  }
}
verdict "macro placement" $legal $detail

# Orientation and rows
set expected {work0 R0 work1 R0 work2 MX work3 MX dwell0 R0 dwell1 MX spec0 R0 spec1 MX}
set wrong {}
dict for {name orientation} $expected {
  if {[dict exists $macros $name] && [[dict get $macros $name] getOrient] ne $orientation} {
    lappend wrong "$name [[dict get $macros $name] getOrient]"
  }
}
verdict "macro orientation" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "pins face the middle band"}]
set edges 1
set row [expr {round(3.78 * $dbu)}]
foreach name {work0 work1} {
  if {[dict exists $macros $name] && [$core yMax] - [[[dict get $macros $name] getBBox] yMax] >= $row} {
    set edges 0
  }
}
foreach name {work2 work3} {
  if {[dict exists $macros $name] && [[[dict get $macros $name] getBBox] yMin] - [$core yMin] >= $row} {
    set edges 0
  }
}
verdict "working bank rows" $edges "work0 and work1 on the north core edge, work2 and work3 on the south"

# Distance between two boxes in um, 0 where they overlap
proc gap {a b} {
  upvar dbu dbu
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {hypot($dx, $dy) / $dbu}]
}

# Keep-outs between macros, with 100 um where their pin edges face
set keepout 1
set detail "halo $macro_halo um, channel $channel um"
set names [lsort [dict keys $macros]]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    set a [dict get $macros $first]
    set b [dict get $macros $second]
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set distance [gap $box_a $box_b]
    set limit [expr {2.0 * $macro_halo}]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]} {
      set upper [expr {[$box_a yMin] > [$box_b yMin] ? $a : $b}]
      set lower [expr {$upper eq $a ? $b : $a}]
      if {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"} {
        set limit $channel
      }
    }
    if {$distance < $limit - 0.001} {
      set keepout 0
      set detail "$first and $second [format %.1f $distance] um apart, need $limit"
    }
  }
}
verdict "macro keep-out" $keepout $detail

# No standard cell inside a halo
set intruders 0
dict for {name inst} $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set other [$cell getBBox]
    if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
        [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
verdict "macro halo" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# East strip, which the narrow revision no longer has
if {$revision eq "base"} {
  set strip_x [expr {$core_x1 - ceil(($core_x1 - $core_x0) * $strip_fraction / 0.48 - 1e-6) * 0.48}]
  set in_strip {}
  dict for {name inst} $macros {
    if {[[$inst getBBox] xMax] / $dbu > $strip_x} {
      lappend in_strip $name
    }
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set on_top_or_bottom [expr {[$shape yMin] == [$die yMin] || [$shape yMax] == [$die yMax]}]
        if {$on_top_or_bottom && [$shape xMax] / $dbu > $strip_x} {
          lappend in_strip [$port getName]
        }
      }
    }
  }
  verdict "east strip" [expr {![llength $in_strip]}] \
    "x > [format %.2f $strip_x] um [expr {[llength $in_strip] ? "holds [lsort -unique $in_strip]" : "is free"}]"
} else {
  puts "check: no east strip in the narrow revision"
}

# Pin sides
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    dwell_* { set side west }
    mom_* { set side east }
    apb_* { set side north }
    default { set side south }
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set found [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" :
    [$shape yMax] == [$die yMax] ? "north" : [$shape yMin] == [$die yMin] ? "south" : "inside"}]
  if {$found ne $side} {
    lappend misplaced "$name $found"
  }
}
verdict "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "dwell west, mom east, apb north, the rest south"}]

# Pin places along their edges
set stray {}
if {[dict exists $macros work0] && [dict exists $macros work2] && [dict exists $macros work3]} {
  set north_limit [[[dict get $macros work0] getBBox] xMin]
  set south_limit [[[dict get $macros work2] getBBox] xMin]
  set gap_west [[[dict get $macros work2] getBBox] xMax]
  set gap_east [[[dict get $macros work3] getBBox] xMin]
  foreach port [$block getBTerms] {
    set name [$port getName]
    set pins [$port getBPins]
    if {[$port getSigType] in {POWER GROUND} || ![llength $pins]} {
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    if {[string match apb_* $name] && [$shape xMax] > $north_limit} {
      lappend stray $name
    } elseif {$name in {clk rst_n} && ([$shape xMin] < $gap_west || [$shape xMax] > $gap_east)} {
      lappend stray $name
    } elseif {![regexp {^(dwell_|mom_|apb_|clk$|rst_n$)} $name] && [$shape xMax] > $south_limit} {
      lappend stray $name
    }
  }
}
verdict "pin places" [expr {![llength $stray]}] [expr {[llength $stray] ? "out of place: [lrange $stray 0 5]" :
  "apb west of work0, clk and rst_n between work2 and work3, other south pins west of work2"}]

# Landing fence
set region [$block findRegion dwell_landing]
if {$region eq "NULL" || [llength [$region getGroups]] == 0} {
  verdict "landing fence" 0 "no fence or no fenced cells"
} else {
  set fence [lindex [$region getBoundaries] 0]
  set members [[lindex [$region getGroups] 0] getInsts]
  set outside 0
  foreach inst $members {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      incr outside
    }
  }
  set ready [lindex [get_fanin -to [get_ports dwell_ready] -startpoints_only -flat] 0]
  set ready_inst [sta::sta_to_db_inst [get_cells -of_objects $ready]]
  set fenced_ready [expr {[$ready_inst getGroup] ne "NULL"}]
  verdict "landing fence" [expr {$outside == 0 && $fenced_ready}] \
    "[llength $members] cells, $outside outside, ready flop [expr {$fenced_ready ? "inside" : "outside"}]"
}

# Signal layers
set top_layer [[$block getTech] findLayer $max_signal_layer]
set too_high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$port getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend too_high [$port getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend too_high [$net getName]
      }
    }
  }
}
verdict "signal layers" [expr {![llength $too_high]}] "none above $max_signal_layer [lrange [lsort -unique $too_high] 0 5]"
set drawn {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
      if {$layer eq "TopMetal2"} {
        lappend drawn [$net getName]
      }
    }
  }
}
verdict "TopMetal2" [expr {![llength $drawn]}] "[llength $drawn] shapes drawn on the chip's layer"

# Scan chains
set clk_flops [lmap cell [all_registers -clock clk -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
set pclk_flops [lmap cell [all_registers -clock pclk -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
set domain {}
foreach inst $clk_flops {
  if {![[$inst getMaster] isBlock]} {
    dict set domain [$inst getName] clk
  }
}
foreach inst $pclk_flops {
  if {![[$inst getMaster] isBlock]} {
    dict set domain [$inst getName] pclk
  }
}
# Nets reached from a net through repair buffers
proc buffered {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set ok 1
  set detail ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  while {$net ne "NULL" && $out_net ni [buffered $net]} {
    set next "NULL"
    foreach reached [buffered $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "NULL" || [dict exists $chained [$next getName]]} {
      break
    }
    dict set chained [$next getName] $chain
    lappend clocks [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "none"}]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$net eq "NULL" || $out_net ni [buffered $net] || !$length} {
    set ok 0
    set detail "broken after $length flops"
  } else {
    set want [expr {$chain < 7 ? "clk" : "pclk"}]
    set clocks [lsort -unique $clocks]
    if {$clocks ne $want} {
      set ok 0
      set detail "mixes $clocks, must hold $want only"
    } elseif {[string match *.stage1* [$last getName]]} {
      set ok 0
      set detail "ends on synchronizer first stage [$last getName]"
    } else {
      set detail "$length $want flops"
    }
  }
  verdict "scan chain $chain" $ok $detail
}
set loose [expr {[dict size $domain] - [dict size $chained]}]
verdict "scan coverage" [expr {$loose == 0}] "[dict size $chained] of [dict size $domain] flops in chains"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
