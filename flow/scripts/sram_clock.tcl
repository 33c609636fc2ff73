# SRAM clocks

# Disconnect every SRAM clock pin and return the SRAMs with their clock nets
proc detach_sram_clocks {} {
  global sram_master
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    lappend detached [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "cts: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

# Remove the buffers left without loads, stage by stage
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set found 1
      }
    }
  }
  puts "cts: $removed clock buffers left without loads removed"
}

# Count the input pins on a net
proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# List the nets of a clock tree ahead of its gates, with the arrival and the
# place of their drivers at the slow corner
proc ungated_tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output

      # Offer only the trunk, hub and line nets, whose strong buffers take
      # a branch without moving the balanced domains below them
      if {![regexp {^clock_tree_clk_(pin|trunk_|hub_)|^clock_tree_.*_line_} [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      lappend nets [list $output [get_property [get_pins [$inst getName]/X] arrival_max_rise] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $nets
}

# Read the earliest and latest clk register arrival
proc clk_register_span {} {
  set earliest 1e9
  set latest -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::is_clock $pin] && [string match sg13g2_sdf* [get_property [$pin instance] ref_name]] &&
        [get_full_name [get_property $pin clocks]] eq "clk"} {
      set arrival [get_property $pin arrival_max_rise]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [list $earliest $latest]
}

# Hang each SRAM on the nearest trunk, hub or line net from which its own
# branch of buffers lands lead to lead + 0.15 ns before the earliest register
# clock. The lead keeps the read path's clock early without giving the
# capture registers hold to repair, and the branch keeps the SRAM's wire off
# the tree net. The SRAMs are hung before the registers are balanced to the
# latest one, so that the balance sees their load, and the earliest register
# is then taken as the latest less the spread that balancing leaves.
proc attach_sram_clocks {srams lead spread} {
  global sram_clock_reach sram_stage_delay tree_wire_cap
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  estimate_parasitics -placement
  set earliest [expr {[lindex [clk_register_span] 1] - $spread}]
  set target [expr {$earliest - $lead}]
  puts "cts: earliest register clock expected at [format %.3f $earliest] ns, SRAM clocks aimed at [format %.3f [expr {$target - 0.15}]] to [format %.3f $target] ns"

  set candidates [ungated_tree_nets [[$block findBTerm clk] getNet]]
  if {![llength $candidates]} {
    error "cts: no buffered net on the clk tree to hang the SRAMs on"
  }
  set index 0
  set branches {}
  foreach sram $srams {
    lassign $sram name original
    set iterm [[$block findInst $name] findITerm A_CLK]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Estimate the SRAM's arrival from each net at one stage delay a branch stage,
    # and take the nearest net from which the branch lands no later than
    # the window
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {[net_load_count $net] >= 8} {
        continue
      }
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set estimate [expr {$arrival + $sram_stage_delay * max(1, int(ceil($distance / $sram_clock_reach)))}]
      if {$estimate <= $target && $distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "cts: no tree net early enough for $name"
    }
    lassign $best net arrival x y

    # Run a branch of buffers from that net's driver to the pin, one every
    # sram_clock_reach so that no wire on it is longer, and more where the
    # net is so early that the branch must delay the clock into the window
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set shortest [expr {max(1, int(ceil($distance / $sram_clock_reach)))}]
    set stages [expr {max($shortest, int(round(($target - 0.075 - $arrival) / $sram_stage_delay)))}]
    set cell [tree_cell [expr {$distance / $shortest * $tree_wire_cap + 10.0}]]
    set branch [list $index $name $net $x $y $pin_x $pin_y $cell $shortest]
    build_sram_branch $branch $stages
    lappend branches [list $branch $stages]
    incr index
    puts "cts: $name clocked from [$net getName] at [format %.3f $arrival] ns over [format %.0f $distance] um"
  }

  # Time the branches and move each that lands outside the window by a stage
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set next {}
    foreach item $branches {
      lassign $item branch stages
      set name [lindex $branch 1]
      set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set change 0
      if {$arrival > $target && $stages > [lindex $branch 8]} {
        set change -1
      } elseif {$arrival < $target - 0.15} {
        set change 1
      }
      if {$change} {
        remove_sram_branch $branch $stages
        incr stages $change
        build_sram_branch $branch $stages
        incr moved
      }
      puts "cts: round $round, $name clock at [format %.3f $arrival] ns through $stages stages"
      lappend next [list $branch $stages]
    }
    set branches $next
    if {!$moved} {
      break
    }
  }
}

# Build an SRAM's clock branch of a number of stages of one cell, sized for
# the longest stage of its shortest branch, so that each stage more delays
# the clock more
proc build_sram_branch {branch stages} {
  lassign $branch index name net x y pin_x pin_y cell
  set block [ord::get_db_block]
  set driver_net $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "sram_clock_buffer_${index}_$stage"]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $fraction)}] [expr {round($y + ($pin_y - $y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set wire [odb::dbNet_create $block "sram_clock_${index}_$stage"]
    $wire setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $wire
    set driver_net $wire
  }
  [[$block findInst $name] findITerm A_CLK] connect $driver_net
}

# Take an SRAM's clock branch apart again
proc remove_sram_branch {branch stages} {
  lassign $branch index name
  set block [ord::get_db_block]
  [[$block findInst $name] findITerm A_CLK] disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    odb::dbInst_destroy [$block findInst "sram_clock_buffer_${index}_$stage"]
    odb::dbNet_destroy [$block findNet "sram_clock_${index}_$stage"]
  }
}

# Report each SRAM clock's lead on the earliest clk register
proc report_sram_leads {} {
  estimate_parasitics -placement
  set earliest [lindex [clk_register_span] 0]
  foreach pin [get_pins -hierarchical */A_CLK] {
    set arrival [get_property $pin arrival_max_rise]
    puts "cts: [get_full_name $pin] at [format %.3f $arrival] ns, [format %.3f [expr {$earliest - $arrival}]] ns ahead of the earliest register at [format %.3f $earliest] ns"
  }
}
