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

# Hang each SRAM on the nearest ungated net of the built tree from which its
# own branch of buffers lands lead to lead + 0.15 ns before the earliest
# register clock. The lead keeps the read path's clock early without giving
# the capture registers hold to repair, and the branch keeps the SRAM's wire
# off the tree net.
proc attach_sram_clocks {srams lead} {
  global cts_root_buffer sram_clock_reach
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  estimate_parasitics -placement
  set earliest 1e9
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::is_clock $pin] && [string match sg13g2_sdf* [get_property [$pin instance] ref_name]] &&
        [get_full_name [get_property $pin clocks]] eq "clk"} {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
  }
  set target [expr {$earliest - $lead}]
  puts "cts: earliest register clock [format %.3f $earliest] ns, SRAM clocks aimed at [format %.3f [expr {$target - 0.15}]] to [format %.3f $target] ns"

  set candidates [ungated_tree_nets [[$block findBTerm clk] getNet]]
  if {![llength $candidates]} {
    error "cts: no buffered net on the clk tree to hang the SRAMs on"
  }
  set index 0
  foreach sram $srams {
    lassign $sram name original
    set iterm [[$block findInst $name] findITerm A_CLK]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Estimate the SRAM's arrival from each net at 0.15 ns a branch stage,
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
      set estimate [expr {$arrival + 0.15 * max(1, int(ceil($distance / $sram_clock_reach)))}]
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
    set stages [expr {max(1, int(ceil($distance / $sram_clock_reach)), int(round(($target - 0.075 - $arrival) / 0.15)))}]
    set driver_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] "sram_clock_buffer_${index}_$stage"]
      $buffer setLocation [expr {round($x + ($pin_x - $x) * $fraction)}] [expr {round($y + ($pin_y - $y) * $fraction)}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "sram_clock_${index}_$stage"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $branch
      set driver_net $branch
    }
    $iterm connect $driver_net
    incr index
    puts "cts: $name clocked from [$net getName] at [format %.3f $arrival] ns through $stages buffers over [format %.0f $distance] um"
  }

  estimate_parasitics -placement
  foreach sram $srams {
    set name [lindex $sram 0]
    puts "cts: $name clock arrives at [format %.3f [get_property [get_pins $name/A_CLK] arrival_max_rise]] ns"
  }
}
