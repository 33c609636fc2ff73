# Clock report

# Write register insertion delay and skew per clock and corner, and the worst
# slew on any clock pin per corner, to a file and as progress lines
proc write_clock_report {file stage} {
  set report [open $file w]

  # Find the clock slew limit that the SDC sets, if any
  set limit ""
  set sdc [open $::env(FLOW_SDC)]
  foreach line [split [read $sdc] "\n"] {
    if {[string match "set_max_transition*-clock_path*" $line]} {
      regexp {set_max_transition\s+(?:-\S+\s+)*([\d.]+)} $line -> limit
    }
  }
  close $sdc
  set over 0

  # Sort the register clock pins by clock. The SRAM clock pins are left out,
  # because they are tapped early on purpose.
  set registers [dict create clk {} pclk {}]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![sta::is_clock $pin] || ![string match sg13g2_sdf* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set clock [get_full_name [get_property $pin clocks]]
    if {[dict exists $registers $clock]} {
      dict lappend registers $clock $pin
    }
  }

  # Read the register arrivals at the slow corner. The pin property gives the
  # latest arrival over the loaded corners, and the fast corner's is not read.
  foreach clock {clk pclk} {
    if {![llength [dict get $registers $clock]]} {
      error "$stage: no register clocked by $clock"
    }
    set shortest 1e9
    set longest -1e9
    foreach pin [dict get $registers $clock] {
      set arrival [get_property $pin arrival_max_rise]
      set shortest [expr {min($shortest, $arrival)}]
      set longest [expr {max($longest, $arrival)}]
    }
    set skew [format %.3f [expr {$longest - $shortest}]]
    set shortest [format %.3f $shortest]
    set longest [format %.3f $longest]
    puts $report "slow $clock insertion_min $shortest insertion_max $longest skew $skew"
    puts "$stage: slow $clock register insertion $shortest to $longest ns, skew $skew ns"
  }

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]

    # Find the worst slew on the clock network
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} {
        continue
      }
      incr count
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $report "$corner clock_pins $count slew_max $worst at $worst_pin"
    puts "$stage: $corner worst clock slew $worst ns at $worst_pin over $count pins"
    if {$limit ne "" && $worst > $limit} {
      puts $report "$corner clock slew $worst ns over the SDC's limit of $limit ns"
      incr over
    }
  }
  if {$limit eq ""} {
    puts $report "the SDC sets no clock slew limit"
  }
  close $report
  if {$over} {
    error "$stage: clock slew over the SDC's limit of $limit ns at $over corners"
  }
}
