# Clock tree builder

# Return the centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the macro boxes, widened by the halo, that tree cells must avoid
proc tree_keepouts {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDefUnits])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

# Move a point out of any keep-out box to the nearest box edge, and into the core
proc tree_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [expr {[$block getDefUnits] * 2}]
  foreach box $::tree_keepout_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {max([$core xMin] + $step, min([$core xMax] - $step, $x))}]
  set y [expr {max([$core yMin] + $step, min([$core yMax] - $step, $y))}]
  return [list $x $y]
}

# Create a placed tree buffer centred on a point, driving a new clock net
proc tree_buffer {name cell x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [tree_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Split a list of {item x y} into count groups of near-equal size by halving
# across the longer side of their spread
proc split_groups {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set first_count [expr {$count / 2}]
  set first_size [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

# Estimate a driver's load in fF from its loads' input capacitance and a star
# of wires to them
proc tree_load {x y loads} {
  global tree_wire_cap
  set dbu [[ord::get_db_block] getDefUnits]
  set load 0.0
  foreach item $loads {
    lassign $item cap load_x load_y
    set load [expr {$load + $cap + $tree_wire_cap * double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
  }
  return $load
}

# Pick the smallest tree buffer that drives a load within the slew budget
proc tree_cell {load} {
  global tree_cells
  foreach {cell most} $tree_cells {
    if {$load <= $most} {
      return $cell
    }
  }
  return [lindex $tree_cells end-1]
}

proc input_cap {cell} {
  global tree_input_caps
  return [dict get $tree_input_caps $cell]
}

# Drive a list of {pin cap x y} loads from as few buffers as keep every
# buffer within eight loads and the largest cell's load budget, each at the
# centroid of its group, and return the buffers as {inst cap x y}
proc drive_loads {prefix loads} {
  global tree_cells
  set budget [lindex $tree_cells end]
  set points [lmap load $loads {list $load [lindex $load 2] [lindex $load 3]}]
  for {set count [expr {int(ceil([llength $loads] / 8.0))}]} {$count <= [llength $loads]} {incr count} {
    set groups [split_groups $points $count]
    set plans {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set load [tree_load $x $y [lmap point $group {lrange [lindex $point 0] 1 3}]]
      if {$load > $budget && [llength $group] > 1} {
        break
      }
      lappend plans [list $group $x $y $load]
    }
    if {[llength $plans] == [llength $groups]} {
      break
    }
  }
  set drivers {}
  set index 0
  foreach plan $plans {
    lassign $plan group x y load
    set cell [tree_cell $load]
    set inst [tree_buffer ${prefix}_$index $cell $x $y]
    set net [[$inst findITerm X] getNet]
    foreach point $group {
      set iterm [lindex $point 0 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend drivers [list [$inst findITerm A] [input_cap $cell] {*}[inst_centre $inst]]
    incr index
  }
  return $drivers
}

# Move a tree buffer given as {pin cap x y} halfway towards a point, and
# return it with its new centre
proc move_toward {driver x y} {
  lassign $driver pin cap old_x old_y
  set inst [$pin getInst]
  lassign [tree_point [expr {($old_x + $x) / 2}] [expr {($old_y + $y) / 2}]] new_x new_y

  # Size it again for its longer wire
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [input_cap [[[$iterm getInst] getMaster] getName]] {*}[inst_centre [$iterm getInst]]]
    }
  }
  set cell [tree_cell [tree_load $new_x $new_y $loads]]
  set master [[ord::get_db] findMaster $cell]
  $inst swapMaster $master
  $inst setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
  return [list [$inst findITerm A] [input_cap $cell] {*}[inst_centre $inst]]
}

# Build a domain's subtree level by level over {iterm x y} sinks and return
# the inputs of its top buffers as {pin cap x y}. The sinks are split
# top-down into groups that the level below holds, so that every register of
# the domain sits exactly levels buffers below the returned inputs.
proc build_level {prefix sinks level capacities} {
  global sink_pin_cap
  if {$level == 1} {
    incr ::tree_leaf_count
    return [drive_loads $prefix [lmap sink $sinks {list [lindex $sink 0] $sink_pin_cap {*}[lrange $sink 1 2]}]]
  }
  set below [lindex $capacities [expr {$level - 2}]]
  set groups [split_groups $sinks [expr {int(ceil(double([llength $sinks]) / $below))}]]
  set loads {}
  set index 0
  foreach group $groups {
    lappend loads {*}[build_level ${prefix}_$index $group [expr {$level - 1}] $capacities]
    incr index
  }
  return [drive_loads ${prefix}_d $loads]
}

# Take the register sinks off a clock net as {iterm x y}
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(s?df|dll)} [$master getName]]} {
      continue
    }
    lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  return $sinks
}

# Run a line of repeaters from a driver's net to a load pin, one every step
# um along the horizontal and then the vertical leg, and return the net that
# drives the pin
proc tree_line {prefix net from_x from_y to_x to_y step cell {end_load 0.0}} {
  global tree_wire_cap tree_trunk_budget
  set dbu [[ord::get_db_block] getDefUnits]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int(floor(double($length) / ($step * $dbu)))}]

  # Add repeaters until the last stage drives its wire and the end load
  # within the trunk budget
  while {$end_load > 0.0 && double($length) / $dbu / ($stages + 1) * $tree_wire_cap + $end_load > $tree_trunk_budget} {
    incr stages
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * double($stage) / ($stages + 1)}]
    set run_x [expr {abs($to_x - $from_x)}]
    if {$along <= $run_x} {
      set x [expr {round($from_x + ($to_x >= $from_x ? 1 : -1) * $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {round($from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $run_x))}]
    }
    set inst [tree_buffer ${prefix}_$stage $cell $x $y]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Build the tree of one clock: a subtree of equal depth for each clock gate
# and one for the registers on the clock's own net, a line from the pin to a
# hub, and a line from the hub to each subtree's entry
proc build_clock_tree {clock levels} {
  global clock_gate_cell tree_trunk_cell tree_trunk_step tree_cells tree_gate_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]

  # Find the domains: each gate's registers, then the clock's own
  set domains {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $clock_gate_cell} {
      set gated [[$inst findITerm GCLK] getNet]
      set name [lindex [split [$inst getName] .] 0]
      lappend domains [list $name $inst [register_sinks $gated]]
    }
  }
  lappend domains [list ${clock}_ungated "" [register_sinks $port_net]]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && $master ne $clock_gate_cell && ![regexp {^sg13g2_(s?df|dll)} $master]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] on $clock is neither a register nor a clock gate"
    }
  }

  # Give every level the same branching, from the largest domain
  set largest [tcl::mathfunc::max {*}[lmap domain $domains {llength [lindex $domain 2]}]]
  set leaves [expr {int(ceil($largest / 8.0))}]
  set branching [expr {$levels > 1 ? int(ceil(pow($leaves, 1.0 / ($levels - 1)) - 1e-9)) : 1}]
  set capacities {}
  for {set level 1} {$level <= $levels} {incr level} {
    lappend capacities [expr {8 * int(pow($branching, $level - 1))}]
  }
  puts "cts: $clock has [llength $domains] domains, up to $largest registers, $levels levels of up to $branching branches"

  # Build each domain's subtree and place its gate beside the subtree's root
  set entries {}
  foreach domain $domains {
    lassign $domain name gate sinks
    if {![llength $sinks]} {
      continue
    }
    set ::tree_leaf_count 0
    set tops [build_level clock_tree_$name $sinks $levels $capacities]

    # Give a root whose loads exceed the fanout limit or the largest cell's
    # budget levels of its own, so that its slew stays within the budget.
    # Only the largest domains need them, and the balancing below delays the
    # others to match.
    set budget [lindex $tree_cells end]
    set split 0
    while {[llength $tops] > 1} {
      set tops_x [expr {[tcl::mathop::+ {*}[lmap top $tops {lindex $top 2}]] / [llength $tops]}]
      set tops_y [expr {[tcl::mathop::+ {*}[lmap top $tops {lindex $top 3}]] / [llength $tops]}]
      set load [tree_load $tops_x $tops_y [lmap top $tops {lrange $top 1 3}]]
      puts "cts: $name has [llength $tops] top buffers, [format %.0f $load] fF"
      if {[llength $tops] <= 8 && ($load <= $budget || [llength $tops] == 2)} {
        break
      }
      set fewer [drive_loads clock_tree_${name}_split_$split $tops]
      if {[llength $fewer] == [llength $tops]} {
        if {[llength $tops] > 8} {
          error "cts: $name has [llength $tops] top buffers that no split level reduces"
        }

        # Move the new buffers halfway to the root's point when no two tops
        # share a buffer within the budget, so that they shorten the root's
        # wires instead of only adding a level beside each top
        set fewer [lmap driver $fewer {move_toward $driver $tops_x $tops_y}]
        puts "cts: $name split level $split of [llength $fewer] buffers halfway to the root"
      }
      incr split
      set tops $fewer
    }
    if {$split} {
      puts "cts: $name root split over $split levels"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap top $tops {lindex $top 2}]] / [llength $tops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap top $tops {lindex $top 3}]] / [llength $tops]}]
    set root [tree_buffer clock_tree_${name}_root [tree_cell [tree_load $x $y [lmap top $tops {lrange $top 1 3}]]] $x $y]
    foreach top $tops {
      [lindex $top 0] connect [[$root findITerm X] getNet]
    }
    lassign [inst_centre $root] x y
    if {$gate ne ""} {
      set master [$gate getMaster]
      $gate setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight]}]
      set gated [[$gate findITerm GCLK] getNet]

      # Drive the root through a small buffer beside the gate. The gate
      # cell reached 0.143 ns of slew at the slow corner on a root of
      # sg13g2_buf_16 alone in the first release build of this tree.
      set gate_buffer [tree_buffer clock_tree_${name}_gate $tree_gate_buffer $x $y]
      [$gate_buffer findITerm A] connect $gated
      [$root findITerm A] connect [[$gate_buffer findITerm X] getNet]
      lappend entries [list $name [$gate findITerm CLK] [input_cap $clock_gate_cell] {*}[inst_centre $gate]]
    } else {
      lappend entries [list $name [$root findITerm A] [input_cap [[$root getMaster] getName]] $x $y]
    }
    puts "cts: $name subtree of [llength $sinks] registers, $::tree_leaf_count leaves, root at ([format %.0f [expr {$x / 1000.0}]], [format %.0f [expr {$y / 1000.0}]]) um"
  }

  # Place the hub in the middle of the entries' spread. Its lines are split
  # among as many hub buffers side by side as keep each within the load
  # budget.
  set xs [lmap entry $entries {lindex $entry 3}]
  set ys [lmap entry $entries {lindex $entry 4}]
  set hub_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set hub_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [tree_point $hub_x $hub_y] hub_x hub_y
  set dbu [$block getDefUnits]
  set line_load 0.0
  foreach entry $entries {
    set length [expr {double(abs([lindex $entry 3] - $hub_x) + abs([lindex $entry 4] - $hub_y)) / $dbu}]
    set first [expr {$length / (floor($length / $tree_trunk_step) + 1)}]
    set line_load [expr {$line_load + $first * $::tree_wire_cap + [input_cap $tree_trunk_cell]}]
  }
  set hub_count [expr {int(ceil($line_load / [lindex $tree_cells end]))}]
  set groups [split_groups [lmap entry $entries {list $entry [lindex $entry 3] [lindex $entry 4]}] $hub_count]
  set hubs {}
  set index 0
  foreach group $groups {
    set hub [tree_buffer clock_tree_${clock}_hub_$index $tree_trunk_cell $hub_x $hub_y]
    set hub_net [[$hub findITerm X] getNet]
    foreach point $group {
      lassign [lindex $point 0] name iterm cap x y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [tree_line clock_tree_${name}_line $hub_net $hub_x $hub_y $x $y $tree_trunk_step $tree_trunk_cell]
    }
    lappend hubs $hub
    incr index
  }

  # Drive the pin from a buffer beside it and run a line to the hub
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[[$block getCoreArea] yMin] + 5 * [$block getDefUnits]}]
  set pin_buffer [tree_buffer clock_tree_${clock}_pin $tree_trunk_cell $pin_x $pin_y]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  [$pin_buffer findITerm A] connect $port_net
  set trunk [tree_line clock_tree_${clock}_trunk [[$pin_buffer findITerm X] getNet] $pin_x $pin_y $hub_x $hub_y \
    $tree_trunk_step $tree_trunk_cell [expr {[llength $hubs] * [input_cap $tree_trunk_cell]}]]
  foreach hub $hubs {
    [$hub findITerm A] connect $trunk
  }
  puts "cts: $clock pin buffer at ([format %.0f [expr {$pin_x / 1000.0}]], [format %.0f [expr {$pin_y / 1000.0}]]) um, [llength $hubs] hub buffers at ([format %.0f [expr {$hub_x / 1000.0}]], [format %.0f [expr {$hub_y / 1000.0}]]) um"
  return [lmap entry $entries {lrange $entry 0 1}]
}

# Register clock pins of a domain, from its entry down
proc domain_registers {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dll)} $master]} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set output [expr {$master eq $::clock_gate_cell ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  set pins {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins {*}[domain_registers $load]
    }
  }
  return $pins
}

# Read the earliest, mean and latest register arrival of a domain at the
# slow corner
proc domain_arrivals {iterm} {
  set arrivals [lmap pin [domain_registers $iterm] {get_property [get_pins $pin] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

# Put count pad buffers in front of an input pin and return the input of
# the first pad
proc pad_input {iterm count} {
  global tree_pad_cell
  for {set stage 0} {$stage < $count} {incr stage} {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$inst getBBox]
    set index [incr ::tree_pad_count]
    insert_buffer -buffer_cell $tree_pad_cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_tree_pad_$index -net_name clock_tree_pad_net_$index
    set net [$iterm getNet]
    $net setSigType CLOCK
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set iterm [[$driver getInst] findITerm A]
      }
    }
  }
  return $iterm
}

# Remove the pad buffer that drives an input pin, and return the number of
# pads left in front of it
proc unpad_input {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set pad [$driver getInst]
    }
  }
  if {![string match clock_tree_pad_* [$pad getName]]} {
    error "cts: [[$iterm getInst] getName] has no pad to remove"
  }
  set upstream [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $upstream
  set left 0
  foreach driver [$upstream getITerms] {
    if {[$driver isOutputSignal] && [string match clock_tree_pad_* [[$driver getInst] getName]]} {
      set left 1
    }
  }
  return $left
}

# Delay every node whose latest register is earlier than the clock's latest
# register by whole pad buffers, never past that latest register. The nodes
# are the domain entries first, then the subtree buffers three, two and one
# levels above the registers, so that the large steps are taken high in the
# tree with few pads and the leaves take up what is left.
proc balance_clock {clock entries} {
  global tree_pad_delay
  set heights [dict create]
  foreach entry $entries {
    tree_levels [lindex $entry 1] heights
  }
  set passes [list entries [lmap entry $entries {lindex $entry 1}]]
  foreach height {3 2 1 1} {
    set inputs {}
    dict for {name level} $heights {
      if {$level == $height} {
        lappend inputs [[[ord::get_db_block] findInst $name] findITerm A]
      }
    }
    lappend passes $height $inputs
  }

  # Legalize after every pass, so that the next pass sees where the pads
  # stand. The second pass over the leaves takes up what the pads moved in
  # the passes before: a pad's input lightens its parent's net, so that the
  # siblings left without a pad arrive earlier than they did.
  foreach {level inputs} $passes {
    estimate_parasitics -placement
    set latest [dict create]
    set all_latest 0.0
    foreach iterm $inputs {
      set late [lindex [domain_arrivals $iterm] 2]
      dict set latest $iterm $late
      set all_latest [expr {max($all_latest, $late)}]
    }
    set pads 0
    set padded {}
    dict for {iterm late} $latest {
      set count [expr {int(floor(($all_latest - $late) / $tree_pad_delay))}]
      if {$count > 0} {
        pad_input $iterm $count
        lappend padded $iterm
        incr pads $count
      }
    }

    # Take a pad back from each node that a pad took past the latest register
    set removed 0
    for {set round 0} {$round < 3} {incr round} {
      estimate_parasitics -placement
      set over {}
      foreach iterm $padded {
        if {[lindex [domain_arrivals $iterm] 2] > $all_latest + $::tree_pad_overshoot} {
          lappend over $iterm
        }
      }
      if {![llength $over]} {
        break
      }
      foreach iterm $over {
        if {![unpad_input $iterm]} {
          set padded [lsearch -all -inline -not -exact $padded $iterm]
        }
        incr removed
      }
    }
    puts "cts: $clock [llength $inputs] nodes at level $level, latest register at [format %.3f $all_latest] ns, [expr {$pads - $removed}] pad buffers"
    detailed_placement
  }
  estimate_parasitics -placement
  set reached 0
  foreach entry $entries {
    lassign [domain_arrivals [lindex $entry 1]] early mean late
    puts "cts: $clock [lindex $entry 0] registers at [format %.3f $early] to [format %.3f $late] ns"
    incr reached [llength [domain_registers [lindex $entry 1]]]
  }

  # Every register of the clock must lie below one of its entries, or the
  # balance has passed it by
  set registers 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::is_clock $pin] && [regexp {^sg13g2_(s?df|dll)} [get_property [$pin instance] ref_name]] &&
        [get_full_name [get_property $pin clocks]] eq $clock} {
      incr registers
    }
  }
  if {$reached != $registers} {
    error "cts: $clock clocks $registers registers, of which its domain entries reach $reached"
  }
}

# Record the height of every subtree buffer above its registers: the leaves
# are one, their drivers two, and so on
proc tree_levels {iterm heights_name} {
  upvar 1 $heights_name heights
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dll)} $master]} {
    return 0
  }
  set output [expr {$master eq $::clock_gate_cell ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  set height 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      set height [expr {max($height, [tree_levels $load heights])}]
    }
  }
  incr height
  if {$master ne $::clock_gate_cell} {
    dict set heights [$inst getName] $height
  }
  return $height
}

# Report the tree's cells by kind and the loads of its nets
proc report_tree {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  set cells [dict create]
  set most 0
  foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
      dict incr cells [[$inst getMaster] getName]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set most [expr {max($most, $loads)}]
    }
  }
  dict for {cell count} $cells {
    puts $report "cells $cell $count"
    puts "cts: tree cells $cell $count"
  }
  puts $report "most loads on a clock net $most"
  puts "cts: most loads on a clock net $most"
  close $report
  if {$most > 8} {
    error "cts: a clock net drives $most loads, over the fanout limit of 8"
  }
}

# List the clock input pins whose slew at the slow corner is over a limit,
# as {iterm slew register}, with the limit for register clock pins apart
proc slow_tree_pins {limit register_limit} {
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set register [regexp {^sg13g2_(s?df|dll)} [get_property [$pin instance] ref_name]]
    set slew [get_property $pin slew_max]
    if {$slew <= ($register ? $register_limit : $limit)} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend slow [list [$inst findITerm [get_property $pin lib_pin_name]] $slew $register]
  }
  return [lsort -real -decreasing -index 1 $slow]
}

# Choose how to feed a slow tree pin faster, as {remedy driver}. Its
# driver, a tree buffer, is sized up to the next buffer where one exists
# (size). A buffer of the largest size shares its loads with a second one
# beside it (split), so that each drives half of the wire and no stage is
# added. A pin that is its largest driver's only load, a load of a driver
# whose input net already holds the kit's fanout limit of eight loads, or a
# load of an ungated root, gets a repeater halfway between the two (repeat): the
# ungated root is its domain's entry, and a second root beside it would
# hang its half of the domain outside the balance (in the first build of
# this step, 154 clk registers 0.8 ns early). The remedy is empty where
# none applies: a driver that is no tree buffer, a pad's load, or a
# register clock pin that only a repeater could feed, since a repeater in
# front of one register would set it apart from the rest of its leaf.
proc tree_pin_remedy {iterm} {
  set ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set driver ""
  set loads 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || ![regexp {^(clock_tree_|sram_clock_buffer_)} [$driver getName]]} {
    return [list "" $driver]
  }
  set index [lsearch -exact $ladder [[$driver getMaster] getName]]
  if {$index < 0} {
    return [list "" $driver]
  }
  if {$index < [llength $ladder] - 1} {
    return [list size $driver]
  }
  set siblings 0
  foreach other [[[$driver findITerm A] getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr siblings
    }
  }
  if {$loads > 1 && $siblings < 8 && ![regexp {_ungated_root$} [$driver getName]]} {
    return [list split $driver]
  }
  if {[string match clock_tree_pad_* [$driver getName]] ||
      [regexp {^sg13g2_(s?df|dll)} [[[$iterm getInst] getMaster] getName]]} {
    return [list "" $driver]
  }
  return [list repeat $driver]
}

# Feed the slow tree pins, given as iterms, by their remedies
# (tree_pin_remedy), each driver once, and return the counts by remedy.
# The repeaters are inserted first: insert_buffer stops with EST-0104
# (inconsistent parasitics state) behind the edits that sizing and
# splitting leave. A repeater stands halfway between the driver and the
# pin's cell and is the largest buffer. A split puts a buffer of the
# driver's cell beside it, on the driver's input, and moves to it the half
# of the loads that split_groups gives by location.
proc feed_tree_pins {iterms prefix} {
  set ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set block [ord::get_db_block]
  set plans {}
  set drivers [dict create]
  set counts [dict create size 0 split 0 repeat 0 shared 0 none 0]
  foreach iterm $iterms {
    lassign [tree_pin_remedy $iterm] remedy driver
    if {$remedy eq ""} {
      dict incr counts none
    } elseif {$remedy ne "repeat" && [dict exists $drivers [$driver getName]]} {
      dict incr counts shared
    } else {
      dict set drivers [$driver getName] 1
      lappend plans [list $remedy $iterm [$driver getName]]
    }
  }
  foreach remedies {repeat {size split}} {
    foreach plan $plans {
      lassign $plan remedy iterm driver_name
      if {$remedy ni $remedies} {
        continue
      }
      dict incr counts $remedy
      set driver [$block findInst $driver_name]
      set cell [[$driver getMaster] getName]
      set index [incr ::tree_feed_count]
      set name ${prefix}_$index
      if {$remedy eq "size"} {
        set larger [lindex $ladder [expr {[lsearch -exact $ladder $cell] + 1}]]
        replace_cell $driver_name $larger
        puts "feed: $driver_name sized from $cell to $larger"
      } elseif {$remedy eq "repeat"} {
        set load_inst [$iterm getInst]
        lassign [inst_centre $driver] driver_x driver_y
        lassign [inst_centre $load_inst] load_x load_y
        lassign [tree_point [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] x y
        set pin_name "[$load_inst getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin_name] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name ${name}_net
        [$iterm getNet] setSigType CLOCK
        puts "feed: [[$iterm getNet] getName] repeats $driver_name to $pin_name"
      } else {
        # A split earlier in this pass may have filled the input net
        set input_net [[$driver findITerm A] getNet]
        set siblings 0
        foreach other [$input_net getITerms] {
          if {[$other isInputSignal]} {
            incr siblings
          }
        }
        if {$siblings >= 8} {
          dict incr counts split -1
          dict incr counts none
          puts "feed: $driver_name not split, its input net holds eight loads"
          continue
        }
        set net [[$driver findITerm X] getNet]
        set points {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend points [list $load {*}[inst_centre [$load getInst]]]
          }
        }
        lassign [split_groups $points 2] kept moved
        set master [$driver getMaster]
        set clone [odb::dbInst_create $block $master $name]
        lassign [inst_centre $driver] x y
        $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        [$clone findITerm X] connect $clone_net
        [$clone findITerm A] connect $input_net
        foreach point $moved {
          set load [lindex $point 0]
          $load disconnect
          $load connect $clone_net
        }
        puts "feed: $name splits [llength $moved] of [llength $points] loads off $driver_name"
      }
    }
  }
  return $counts
}

# Feed every tree pin whose slew on the global routes would exceed the
# limit, before the balancing, which then delays the other branches to
# match. The placement estimate cannot show these pins: on signoff-11's
# layouts it gave clock_tree_u_window_table_line_1/A 0.087 ns, where the
# extracted wires gave 0.343 ns, because that branch of the hub net
# clock_tree_clk_hub_0_net, 645 um from its driver, was routed over
# 1,520 um round the SRAM dwell1 and the channel above it. The global
# routes take such detours. Each pass writes the layout, routes it
# globally in a session of its own (tree_slews.tcl), sizes up or repeats
# ahead of the pins that it lists (feed_tree_pins) and legalizes, and a last
# routing lists what is left. The routing stage routes the layout again
# from the start.
proc feed_slow_tree_pins {} {
  global tree_route_slew tree_route_register_slew tree_repeat_passes
  set block [ord::get_db_block]
  set db_file $::env(BUILD_DIR)/6_cts_tree_slews.odb
  set list_file $::env(BUILD_DIR)/reports/cts_tree_slews.txt
  set ::tree_feed_count 0
  for {set pass 1} {1} {incr pass} {
    write_db $db_file
    file delete $list_file
    set ::env(TREE_SLEW_DB) $db_file
    set ::env(TREE_SLEW_LIST) $list_file
    exec openroad -exit -no_splash -threads $::env(THREADS) $::env(FLOW_DIR)/scripts/tree_slews.tcl \
      >& $::env(BUILD_DIR)/reports/cts_tree_slews_$pass.log
    set channel [open $list_file]
    set slow [lmap line [split [string trim [read $channel]] "\n"] {expr {$line eq "" ? [continue] : $line}}]
    close $channel
    set worst [expr {[llength $slow] ? [lindex $slow 0 2] : 0.0}]
    puts "cts: routing pass $pass, [llength $slow] clock pins over [format %.3f $tree_route_slew] ns ([format %.3f $tree_route_register_slew] ns at registers) on the global routes, worst [format %.3f $worst] ns"
    if {![llength $slow] || $pass > $tree_repeat_passes} {
      break
    }
    # Estimate afresh before the edits: the legalization moved cells, and
    # insert_buffer stops on the parasitics that it left invalid (EST-0104)
    estimate_parasitics -placement
    set iterms {}
    foreach entry $slow {
      lassign $entry inst_name pin_name slew register
      lappend iterms [[$block findInst $inst_name] findITerm $pin_name]
      puts "cts: $inst_name/$pin_name at [format %.3f $slew] ns"
    }
    set counts [feed_tree_pins $iterms clock_tree_feed_cts$pass]
    puts "cts: routing pass $pass, [dict get $counts size] drivers sized up, [dict get $counts split] split, [dict get $counts repeat] repeaters, [dict get $counts shared] pins behind a driver already fed, [dict get $counts none] pins without a remedy"
    detailed_placement
  }
  foreach entry $slow {
    puts "cts: left over the limit: [lindex $entry 0]/[lindex $entry 1] [format %.3f [lindex $entry 2]] ns"
  }
  file delete $db_file
}
