# Wire parasitics for the flow's estimates
#
# The platform's layer and wire values are nominal. Sign-off extracts with
# the kit's nominal rules and scales capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one (the C_UNIT of its corner SPEF files), as the
# flow's own extraction does; resistance stays nominal. The estimates take
# the same scales: by corner where the session has the slow and fast
# corners, and at the slow scale where it has the slow corner alone. With
# nominal estimates every repair stage saw 12% less wire capacitance at slow
# than sign-off.

source $platform_dir/setRC.tcl
set wire_cap_scales {slow 1.12 fast 0.88}

proc scale_wire_rc {} {
  global platform_dir wire_cap_scales
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file

  # The slow and fast corners, or the one corner of a slow-only session
  if {![catch {sta::find_scene slow} scene] && $scene ne "NULL" && $scene ne ""} {
    set targets $wire_cap_scales
    set label "corner ([join $targets { }])"
  } else {
    set targets [list "" [dict get $wire_cap_scales slow]]
    set label "the slow scale [dict get $wire_cap_scales slow] in a slow-only session"
  }

  set layers 0
  set wires 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
      foreach {corner scale} $targets {
        set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set_layer_rc {*}$where -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      }
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind res cap]} {
      foreach {corner scale} $targets {
        set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set_wire_rc {*}$where -$kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
      incr wires
    } elseif {[regexp {^\s*set_(layer|wire)_rc\s+-(layer|signal|clock)\s} $line]} {
      error "wire_rc: a line of the platform's setRC.tcl is not understood: $line"
    }
  }
  # Estimate clock wires on the clock layers, horizontal and vertical
  global min_clock_layer max_clock_layer
  set clock_layers [dict create]
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
      dict set clock_layers $layer [list $res $cap]
    }
  }
  foreach layer [list $min_clock_layer $max_clock_layer] {
    if {![dict exists $clock_layers $layer]} {
      error "wire_rc: the platform's setRC.tcl gives no values for clock layer $layer"
    }
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    dict set clock_directions $direction [dict get $clock_layers $layer]
  }
  if {![dict exists $clock_directions HORIZONTAL] || ![dict exists $clock_directions VERTICAL]} {
    error "wire_rc: clock layers $min_clock_layer and $max_clock_layer do not run both ways"
  }
  lassign [dict get $clock_directions HORIZONTAL] h_res h_cap
  lassign [dict get $clock_directions VERTICAL] v_res v_cap
  foreach {corner scale} $targets {
    set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set_wire_rc {*}$where -clock -h_resistance $h_res -h_capacitance [expr {$h_cap * $scale}] \
      -v_resistance $v_res -v_capacitance [expr {$v_cap * $scale}]
  }

  if {$layers < 5 || $wires != 2} {
    error "wire_rc: found $layers layer and $wires wire settings in the platform's setRC.tcl, expected 5 and 2"
  }
  puts "wire_rc: capacitance of $layers layers and $wires wire kinds scaled by $label"
}
scale_wire_rc
