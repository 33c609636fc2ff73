# Timing ECO on the routed layout

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read this round's layout at both corners
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
# A first round balances the clocks afresh, without an earlier ECO's targets
if {$round == 1} {
  file delete {*}[glob -nocomplain $reports/eco_clock_target_*.txt]
}
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $input.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/constraints.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# Take out any fill, so that new cells find room
remove_fillers

# Annotate both corners with the routed wires, extracted beforehand
read_spef -corner slow ${input}_slow.spef
read_spef -corner fast ${input}_fast.spef

# Report timing by corner with a stage label
proc report_corners {file label} {
  set timing [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 3]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 3]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
    puts $timing "$corner setup_wns $setup tns $tns hold_wns $hold"
    puts "eco: round $::round, $label, $corner corner, setup $setup ns (tns $tns), hold $hold ns"
  }
  close $timing
}

report_corners $reports/eco_${round}_before_timing.txt "before"
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_${round}_hold_before.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_${round}_setup_before.txt

# Repair only where the extracted wires show a miss. The ECO route runs
# global routing over the whole block again, which on the signoff-1 layout
# had not ended after 50 minutes.
set setup_worst [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_worst [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
with_output_to_variable checks "report_check_types -max_slew -max_capacitance -max_fanout -violators"
set electrical [regexp -all {\(VIOLATED\)} $checks]
puts "eco: round $round, before, $electrical slew, capacitance and fanout violations"

# Measure the clock trees on the extracted wires. The balance at the tree
# stage rests on placement estimates, and on cts-21's routed layout the clk
# registers spread 0.387 ns where the estimate gave 0.177 ns. Where a clock
# spreads more than eco_clock_skew (in ns), the round balances that clock
# again toward its target (balance_routed_clock), and where a tree pin's
# slew at the slow corner exceeds eco_clock_slew, it sizes up the pin's
# driver if a larger cell exists, or else splits the driver's loads with a
# second buffer or repeats the pin (feed_tree_pins). The pads' routed delays differ from
# tree_pad_delay, so a round leaves some skew, and the limit stays 30 ps
# under the own check's 0.3 ns rather than at the tree stage's aim.
set eco_clock_skew 0.27
set eco_clock_slew 0.14
# A balanced node gets only the pads that bring its earliest register
# within eco_balance_skew (in ns) of the target, never more than take its
# latest register up to the target. Padding every node to within one pad of
# the target, as up to signoff-12, spent pads on nodes whose registers were
# already within the skew limit: about 700 pads in each revision's ECO,
# 1.3 mW of the tree's power. The pads are counted by their routed delays
# (routed_pad_delays), which run past tree_pad_delay: on signoff-12's routed
# base a pad in front of an sg13g2_buf_16 took 0.159 ns on average, and
# counted at 0.105 ns, two such pads took their node 0.12 ns past the target.
set eco_balance_skew 0.19
source $::env(FLOW_DIR)/scripts/clock_tree.tcl
# Repeaters, like the tree stage's cells, stay out of the macros' halos
set ::tree_keepout_boxes [tree_keepouts]

# Find the domain entries of a built clock: the clock gates and the ungated
# root below its trunk, hubs, lines, pads and the buffers that feed slow
# pins there (feed_tree_pins)
proc clock_entries {clock} {
  global clock_gate_cell
  set block [ord::get_db_block]
  set entries {}
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend entries $iterm
      } elseif {$name eq "clock_tree_${clock}_ungated_root"} {
        lappend entries $iterm
      } elseif {[regexp {^clock_tree_(pad_|feed_|.*_(pin|trunk_\d+|hub_\d+|line_\d+)$)} $name]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $entries
}

# List the register clock pins below a tree input, and record the height of
# every tree buffer on the way above its registers. Antenna diodes on the
# routed nets are passed over, and so are pad buffers, which neither count
# as a level nor are nodes of their own: a pad chain belongs to the node
# that it drives.
proc routed_subtree {iterm heights_name registers_name} {
  upvar 1 $heights_name heights $registers_name registers
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dll)} $master]} {
    return [list 0 [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
  }
  if {$master ne $::clock_gate_cell && ![string match sg13g2_buf_* $master]} {
    return [list 0 {}]
  }
  set output [expr {$master eq $::clock_gate_cell ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  set height 0
  set pins {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [routed_subtree $load heights registers] below below_pins
      set height [expr {max($height, $below)}]
      lappend pins {*}$below_pins
    }
  }
  set pad [string match clock_tree_pad_* [$inst getName]]
  if {!$pad} {
    incr height
  }
  if {$master ne $::clock_gate_cell && !$pad} {
    dict set heights [$inst getName] $height
  }
  dict set registers "[$inst getName]/[[$iterm getMTerm] getName]" $pins
  return [list $height $pins]
}

# Tell whether a pad buffer drives an input pin
proc pad_driven {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match clock_tree_pad_* [[$driver getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Read the mean delay at the slow corner of the routed pad buffers by the
# cell that each drives, "pad" for a pad in front of another pad. Antenna
# diodes on a pad's net are passed over.
proc routed_pad_delays {} {
  set samples [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clock_tree_pad_* $name]} {
      continue
    }
    set key ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match clock_tree_pad_* [$load getName]]} {
        set key pad
      } elseif {[string match sg13g2_buf_* $master] || $master eq $::clock_gate_cell} {
        set key $master
      }
    }
    if {$key ne ""} {
      dict lappend samples $key [expr {[get_property [get_pins $name/X] arrival_max_rise] -
        [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  set delays [dict create]
  dict for {key values} $samples {
    dict set delays $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $delays
}

# The delay that count new pads add in front of a node input: the pad next
# to the node takes the node's delay, and each further pad that of a pad in
# front of a pad. A node that a pad drives already keeps a pad next to it.
proc pads_delay {delays iterm count} {
  global tree_pad_delay
  if {$count <= 0} {
    return 0.0
  }
  set chain [expr {[dict exists $delays pad] ? [dict get $delays pad] : $tree_pad_delay}]
  set master [[[$iterm getInst] getMaster] getName]
  set first [expr {[dict exists $delays $master] ? [dict get $delays $master] : $tree_pad_delay}]
  if {[pad_driven $iterm]} {
    return [expr {$count * $chain}]
  }
  return [expr {$first + ($count - 1) * $chain}]
}

# Balance a routed clock toward a fixed target, on the extracted wires: the
# latest register that the clock's first balancing round measured, kept in
# eco_clock_target_CLOCK.txt for the rounds after it. At the domain entries
# and three, two and one levels above the registers, a node whose earliest
# register is more than eco_balance_skew earlier than the target gets whole
# pads toward it, never taking its latest register past it, and a node
# later than the target by half a pad or more gives back pads from the chain
# in front of it. Before signoff-11 each round padded up to its own latest
# register: the pads' routed delays (up to 0.15 ns in front of a large
# buffer, against tree_pad_delay) took some branches past the latest, which
# the next round then chased, so that in signoff-10's narrow revision the
# latest clk register went from 2.680 to 2.836, 3.085 and 3.304 ns in four
# rounds while the skew stayed at 0.34 to 0.40 ns. The round's legalization
# and routing place the pads afterwards, and the next round measures them.
proc balance_routed_clock {clock} {
  global tree_pad_delay reports
  set block [ord::get_db_block]
  set heights [dict create]
  set registers [dict create]
  set entries [clock_entries $clock]
  foreach iterm $entries {
    routed_subtree $iterm heights registers
  }
  # Measured once, before this round's pads, which have no extracted wires
  if {![info exists ::routed_pad_delays]} {
    set ::routed_pad_delays [routed_pad_delays]
  }
  set delays $::routed_pad_delays
  puts "eco: routed pad delays at slow by the cell driven, [join [lmap {key value} $delays {format {%s %.3f} $key $value}] {, }] ns"
  set passes [list entries $entries]
  foreach height {3 2 1} {
    set inputs {}
    dict for {name level} $heights {
      if {$level == $height} {
        lappend inputs [[$block findInst $name] findITerm A]
      }
    }
    lappend passes $height $inputs
  }
  set target_file $reports/eco_clock_target_$clock.txt
  set target {}
  if {[file exists $target_file]} {
    set channel [open $target_file]
    set target [string trim [read $channel]]
    close $channel
  }
  foreach {level inputs} $passes {
    set latest [dict create]
    set all_latest 0.0
    foreach iterm $inputs {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pins [dict get $registers $key]
      if {![llength $pins]} {
        continue
      }
      set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
      set late [tcl::mathfunc::max {*}$arrivals]
      dict set latest $iterm [list [tcl::mathfunc::min {*}$arrivals] $late]
      set all_latest [expr {max($all_latest, $late)}]
    }
    if {$target eq {}} {
      set target $all_latest
      set channel [open $target_file w]
      puts $channel $target
      close $channel
    }
    set pads 0
    set removed 0
    dict for {iterm arrivals} $latest {
      lassign $arrivals early late
      if {$late < $target} {
        set count 0
        while {$early + [pads_delay $delays $iterm $count] < $target - $::eco_balance_skew &&
               $late + [pads_delay $delays $iterm [expr {$count + 1}]] <= $target} {
          incr count
        }
        if {$count > 0} {
          pad_input $iterm $count
          incr pads $count
        }
      } else {
        set count [expr {int(floor(($late - $target) / $tree_pad_delay + 0.5))}]
        while {$count > 0 && [pad_driven $iterm]} {
          unpad_input $iterm
          incr removed
          incr count -1
        }
      }
    }
    puts "eco: $clock [dict size $latest] nodes at level $level, target [format %.3f $target] ns, latest register at [format %.3f $all_latest] ns, $pads pad buffers added, $removed taken out"
  }
}

# Give guides on the lower layers to each two-pin net that the incremental
# global route left without guides, a pad buffer beside its node whose pins
# lie within three routing cells, and return how many it guided. In the
# first release build of this tree, 278 such pad nets stayed unrouted, and
# in signoff-10's narrow revision 18 whose pins lie in neighbouring cells.
# Any other net without wire or guides is listed and left alone: a box of
# guides over a wider net is no route that the resizer of a later round can
# read (RSZ-0074 on a five-pin net in signoff-9's narrow revision).
proc guide_local_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set cell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set cell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set margin [expr {3 * [$block getDefUnits]}]
  set count 0
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
      lappend others [$net getName]
      continue
    }
    set boxes [lmap iterm $iterms {$iterm getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {$x1 - $x0 > 3 * $cell_x || $y1 - $y0 > 3 * $cell_y} {
      lappend others [$net getName]
      continue
    }
    set box [odb::Rect]
    $box init [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    foreach name {Metal1 Metal2 Metal3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer $box 0
    }
    incr count
  }
  if {[llength $others]} {
    puts "eco: [llength $others] other nets have no guides and are left alone: [lrange $others 0 9]"
  }
  return $count
}

# Read the register skew of a clock at the slow corner
proc clock_register_skew {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::is_clock $pin] && [regexp {^sg13g2_(s?df|dll)} [get_property [$pin instance] ref_name]] &&
        [get_full_name [get_property $pin clocks]] eq $clock} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# A clock is balanced only where its own registers spread more than the
# limit
set skews {}
set balanced_clocks {}
foreach clock {clk pclk} {
  set clock_skew [clock_register_skew $clock]
  lappend skews $clock_skew
  if {$clock_skew > $eco_clock_skew} {
    lappend balanced_clocks $clock
  }
}
set skew [tcl::mathfunc::max {*}$skews]
# The tree pins over eco_clock_slew, and those of them that a larger driver
# can feed by sizing, splitting or repeating (tree_pin_remedy)
set slow_pins [slow_tree_pins $eco_clock_slew $eco_clock_slew]
set fed_pins {}
foreach entry $slow_pins {
  lassign [tree_pin_remedy [lindex $entry 0]] remedy driver
  if {$remedy ne ""} {
    set iterm [lindex $entry 0]
    lappend fed_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$driver getName]]
  }
}
set clock_over [llength [slow_tree_pins $clock_slew_limit $clock_slew_limit]]
set clock_balance [expr {[llength $balanced_clocks] > 0}]
set clock_work [expr {$clock_balance || [llength $fed_pins]}]
puts "eco: round $round, before, register skew clk [format %.3f [lindex $skews 0]] ns, pclk [format %.3f [lindex $skews 1]] ns, [llength $slow_pins] tree pins over [format %.3f $eco_clock_slew] ns of clock slew, [llength $fed_pins] of them with a remedy, $clock_over over the limit of [format %.3f $clock_slew_limit] ns"
set clock_figures [open $reports/eco_${round}_clock.txt w]
puts $clock_figures $skew
close $clock_figures

# Stop when a round gained nothing on the last round's extracted figures
set figures [open $reports/eco_${round}_figures.txt w]
puts $figures "$setup_worst $hold_worst $electrical $clock_over [format %.4f $skew]"
close $figures
set stalled 0
if {$round > 1} {
  set last [open $reports/eco_[expr {$round - 1}]_figures.txt]
  lassign [read $last] last_setup last_hold last_electrical last_clock_over
  close $last
  # The figures are in seconds: a round gains when it moves setup or hold
  # by 5 ps or removes an electrical violation. Up to eco-5 the margin was
  # written as 0.005, read as 5 ms, so that only fewer electrical
  # violations counted as a gain.
  set last [open $reports/eco_[expr {$round - 1}]_clock.txt]
  set last_skew [string trim [read $last]]
  close $last
  if {$setup_worst < $last_setup + 5e-12 && $hold_worst < $last_hold + 5e-12 && $electrical >= $last_electrical &&
      $clock_over >= $last_clock_over && $skew > $last_skew - 0.005} {
    set stalled 1
  }
}
if {$setup_worst >= $setup_margin * 1e-9 && $hold_worst >= 0.0 && $electrical == 0 && !$clock_work} {
  set status clean
  puts "eco: round $round, setup within its margin and no hold or electrical miss, the routed layout is kept"
} elseif {$stalled} {
  set status stalled
  puts "eco: round $round, no gain on round [expr {$round - 1}], the routed layout is kept"
} else {
  set status repaired
  # Note every cell's master and place, and every net's pins, before the edits
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Balance the clocks again on the extracted wires, with whole pads from
  # the latest register, and feed each tree pin over the slew limit
  if {$clock_balance} {
    foreach clock $balanced_clocks {
      balance_routed_clock $clock
    }
  }
  # A pin that the balance has just given a pad is fed by the pad, beside
  # it, and a pin whose cell the balance took out is gone: both are left to
  # the next round's measurement
  set ::tree_feed_count 0
  set iterms {}
  foreach entry $fed_pins {
    lassign $entry inst_name pin_name driver
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    lassign [tree_pin_remedy $iterm] remedy now
    if {$now ne "" && [$now getName] eq $driver} {
      lappend iterms $iterm
    }
  }
  set counts [feed_tree_pins $iterms clock_tree_feed_eco$round]
  puts "eco: [dict get $counts size] tree drivers sized up, [dict get $counts split] split, [dict get $counts repeat] repeaters for their clock slew"

  # Repair slew, capacitance and fanout on the extracted wires. Without a
  # wire length limit here, because on the routed wires that limit put weak
  # buffers into long paths and cost 0.4 ns.
  global_route -start_incremental
  repair_design

  # Buffer each driver on a failing path whose output slew is above
  # eco_buffer_slew, before sizing: a pin swap or a resized cell leaves its
  # nets without their extracted wires, so that after sizing a failing
  # path can read as met (eco-5). The misses that sizing left in
  # signoff-6 end in cells that have no larger size in the library: an
  # sg13g2_nand4_1 at 0.586 ns slew into 31 fF in the base, sg13g2_xor2_1
  # cells at 0.66 to 0.72 ns in the narrow revision. The buffer goes beside
  # the driver and takes every load, so the routed wire stays with the
  # buffer. A round that makes things worse is not kept, since the final
  # layout is the round that misses least.
  set buffered {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_buffer_paths \
                      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      # From the endpoint back to the launching register
      if {![$pin is_driver]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$db_inst getMaster] isSequential]} {
        break
      }
      if {[get_property $pin slew_max] < $eco_buffer_slew} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net in $buffered} {
        continue
      }
      lappend buffered $net
      set dbu [$block getDefUnits]
      lassign [$db_inst getLocation] x y
      insert_buffer -buffer_cell $eco_buffer -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco${round}_buffer_[llength $buffered]
    }
  }
  puts "eco: [llength $buffered] slow drivers on failing paths buffered"

  # Then repair setup by sizing. The resizer's own buffering does nothing
  # here: with only extracted parasitics it has no wire estimate to buffer
  # on (RSZ-0075 on every driver, eco-5).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin

  # Move only new and resized cells when legalizing. Cells in the landing
  # fence stay free, because the fence is full and a resized flop there can
  # only find room by pushing its neighbours.
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $resized cells new or resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take a new buffer out again where legalization put it farther than
  # eco_buffer_reach from its driver: its driver then drives the wire to
  # the buffer as well. In eco-6, on signoff-6's narrow layout, buffers
  # beside the butterfly multiplier in its full gap at the west edge went
  # 22 to 140 um from their drivers, and the round went from -1.315 to
  # -2.970 ns.
  set taken_out 0
  foreach inst [$block getInsts] {
    if {![string match eco${round}_buffer_* [$inst getName]]} {
      continue
    }
    set buffer_in [[$inst findITerm A] getNet]
    set buffer_out [[$inst findITerm X] getNet]
    set driver NULL
    foreach iterm [$buffer_in getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "eco: [$inst getName] has no driver"
    }
    lassign [$inst getLocation] bx by
    lassign [$driver getLocation] dx dy
    if {abs($bx - $dx) + abs($by - $dy) <= $eco_buffer_reach * [$block getDefUnits]} {
      continue
    }
    foreach iterm [$buffer_out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $buffer_in
      }
    }
    foreach bterm [$buffer_out getBTerms] {
      $bterm disconnect
      $bterm connect $buffer_in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffer_out
    incr taken_out
  }
  puts "eco: $taken_out buffers legalized too far from their drivers taken out"
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $inst
    }
  }
  puts "eco: [llength $moved] cells new, resized or moved"
  check_placement -verbose
  global_connect
  source $::env(FLOW_DIR)/scripts/check_supplies.tcl

  # Rip up every net whose pins changed or moved, and route the changes
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_${round}_congestion.rpt
  puts "eco: [guide_local_nets] two-pin nets within three routing cells given guides"
  set_routing_layers -signal Metal1-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1

  # Repair the antennas that the rerouted nets break, as after detailed
  # routing. signoff-3 found one such net after an ECO route without it.
  set antenna_round 0
  while {[check_antennas] && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $antenna_diode
    detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1
  }
  puts "eco: $antenna_round rounds of antenna repair"

  # Count the router's violations
  set violations 0
  if {[file exists $reports/eco_${round}_drc.rpt]} {
    set drc [open $reports/eco_${round}_drc.rpt]
    foreach line [split [read $drc] "\n"] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $drc
  }
  set summary [open $reports/drt_summary.txt w]
  puts $summary "router_violations $violations"
  close $summary
  puts "eco: $violations violations after the ECO route"
  check_antennas -report_file $reports/eco_${round}_antennas.txt
}

# Fill the gaps in the rows with plain fill cells, because decap cells break M1.b
filler_placement $fill_cells
global_connect
source $::env(FLOW_DIR)/scripts/check_supplies.tcl

# Write the layout before extraction, which drops the router's patches
write_db $output.odb
write_def $output.def
set done [open $output.status w]
puts $done $status
close $done
puts "eco: round $round $status, [file tail $output].odb written"
