# SRAM pin cells

# Return the row just outside the halo on the pin side of an SRAM, in dbu.
# The pins sit on one long edge, which faces the logic or the channel.
proc sram_pin_row {inst pin_y height} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDefUnits])}]
  set box [$inst getBBox]
  if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
    return [expr {[$box yMin] - $halo - $height}]
  }
  return [expr {[$box yMax] + $halo}]
}

# Place every register that an SRAM output drives opposite its pin, and give
# every SRAM input driven by logic a buffer of its own there. The legalizer
# then spreads them along the pin edge.
proc place_sram_pin_cells {} {
  global sram_pin_buffer
  set block [ord::get_db_block]
  set targets {}
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Collect the load cells of each output pin
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
            set y [sram_pin_row $inst $pin_y [[$cell getMaster] getHeight]]
            dict lappend targets [$cell getName] [list $pin_x $y]
          }
        }
        continue
      }

      # Buffer each input that logic drives, constants aside
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set master [[ord::get_db] findMaster $sram_pin_buffer]
      set y [sram_pin_row $inst $pin_y [$master getHeight]]
      set name "sram_pin_buffer_$buffered"
      insert_buffer -buffer_cell $sram_pin_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name "${name}_net"
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      if {[[$buffer getMaster] getName] ne $sram_pin_buffer} {
        error "place: no buffer at [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr buffered
    }
  }

  # Move each load cell to the mean of its pins
  dict for {name points} $targets {
    set cell [$block findInst $name]
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    set width [[$cell getMaster] getWidth]
    $cell setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count}]
  }
  puts "place: [dict size $targets] SRAM output loads moved to their pins, $buffered SRAM inputs buffered at their pins"
}
