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
      set box [$inst getBBox]
      lappend nets [list $output [get_property [get_pins [$inst getName]/X] arrival_max_rise] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend queue $output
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
    # and take the nearest net that lands in the window, else the one that
    # lands closest before it
    set best ""
    set best_score 1e18
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set estimate [expr {$arrival + 0.15 * max(1, int(ceil($distance / $sram_clock_reach)))}]
      if {$estimate > $target} {
        continue
      } elseif {$estimate >= $target - 0.15} {
        set score $distance
      } else {
        set score [expr {1e6 + ($target - $estimate) * 1e6}]
      }
      if {$score < $best_score} {
        set best_score $score
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "cts: no tree net early enough for $name"
    }
    lassign $best net arrival x y

    # Run a branch of buffers from that net's driver to the pin, one every
    # sram_clock_reach, so that no wire on it is longer
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set stages [expr {max(1, int(ceil($distance / $sram_clock_reach)))}]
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

# Give a leaf buffer of its own to each register that the tree builder left
# on a branching net of the tree, farther than reach um from the net's
# driver. Such a net carries trunk slew: in signoff-4, u_moment.imag_start[22]
# hung 467 um from its driver and had the clock-pin slew of 183 ps at
# typical that failed the clocks check (limit 150). The buffer sits beside
# the register, so that the register gets a leaf's slew and about a leaf's
# insertion delay, like the registers behind the net's other buffers.
proc buffer_far_clock_sinks {reach cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set branching 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst_master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![$iterm isInputSignal] || [$inst_master isBlock]} {
        continue
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$inst_master getName]]} {
        set branching 1
      } elseif {[regexp {^sg13g2_(s?df|dll)} [$inst_master getName]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || !$branching} {
      continue
    }
    set source_box [[$driver getInst] getBBox]
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set distance [expr {double(abs([$box xMin] - [$source_box xMin]) + abs([$box yMin] - [$source_box yMin])) / $dbu}]
      if {$distance <= $reach} {
        continue
      }
      set buffer [odb::dbInst_create $block $master "clock_reach_buffer_$count"]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "clock_reach_net_$count"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      puts "cts: [[$iterm getInst] getName] on [$net getName], [format %.0f $distance] um from its driver, given leaf buffer $count"
      incr count
    }
  }
  puts "cts: $count registers on branching clock nets given a leaf buffer"
}

# Split every clock net that drives more than limit loads into groups of at
# most limit loads by location, each behind a buffer of this cell at its
# centroid. Every load of such a net gets the same extra stage, so the
# balance below the net is kept. In signoff-5 the root of the pclk register
# tree drove 32 loads against the kit's fanout limit of 8, although the tree
# builder keeps its leaves within it.
proc split_clock_fanout {limit cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [clock_load_groups $loads $limit]
    if {[llength $groups] > $limit} {
      error "cts: [$net getName] has [llength $loads] loads, more than one stage of groups takes"
    }
    foreach group $groups {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set buffer [odb::dbInst_create $block $master "clock_split_buffer_$count"]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "clock_split_net_$count"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      incr count
    }
    puts "cts: [$net getName] with [llength $loads] loads split into [llength $groups] groups"
  }
  puts "cts: $count buffers split clock nets over the fanout limit of $limit"
}

# Halve a list of loads {iterm x y} across its longer side until each part
# has at most limit loads
proc clock_load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [clock_load_groups [lrange $sorted $half end] $limit]]
}
