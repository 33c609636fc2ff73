# SRAM clock taps

# Move each SRAM clock pin up its branch of the tree to the last net whose
# arrival at the slow corner is at least sram_clock_lead before the earliest
# register clock, and remove the delay buffers that this leaves unloaded. The
# tree builder balances the SRAMs against the registers with chains of up to
# twenty buffers, which gives their inputs about 1 ns of hold to repair and
# takes the same from the read paths.
proc tap_sram_clocks {lead} {
  global sram_master
  set block [ord::get_db_block]
  set earliest 1e9
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::is_clock $pin] && [string match sg13g2_sdf* [get_property [$pin instance] ref_name]] &&
        [get_full_name [get_property $pin clocks]] eq "clk"} {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
  }
  set target [expr {$earliest - $lead}]
  puts "cts: earliest register clock [format %.3f $earliest] ns, SRAM clocks tapped at [format %.3f $target] ns or earlier"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    set before [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {[get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] <= $target} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $net
    }
    set after [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    puts "cts: [$inst getName] clock from [format %.3f $before] to [format %.3f $after] ns on [$net getName]"
  }

  # Remove the buffers left without loads, stage by stage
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
