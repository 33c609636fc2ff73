# Hand-off view check

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scripts/view_corners.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corners [dict keys $view_corners]
set failures 0

# Print one verdict line
proc verdict {name ok detail} {
  upvar #0 failures failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# Compare a view's port names with the netlist's
proc compare_ports {name found} {
  upvar #0 ports ports
  set missing {}
  foreach port $ports {
    if {$port ni $found} {
      lappend missing $port
    }
  }
  verdict "$name ports" [expr {![llength $missing]}] \
    "[llength $ports] netlist ports, [llength $missing] missing[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}]"
}

# Check that every view is there
set names [list $design.lef $design.v ${design}_pg.v ${design}_pins.csv ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend names ${design}_$corner.lib ${design}_$corner.spef
}
set absent {}
foreach name $names {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    lappend absent $name
  }
}
verdict files [expr {![llength $absent]}] \
  "[llength $names] views in $views[expr {[llength $absent] ? ", missing or empty: $absent" : ""}]"
if {[llength $absent]} {
  puts "check: stopped, views missing"
  exit 1
}

# Link the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set ports [lmap port [get_ports *] { get_full_name $port }]
verdict "netlist ports" [expr {[llength $ports] > 0}] "[llength $ports] ports in $design.v"

# Read the abstract back
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
set pins {}
set supplies 0
if {$master ne "NULL"} {
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      lappend pins [$terminal getName]
    }
  }
}
compare_ports LEF $pins
verdict "LEF supplies" [expr {$supplies >= 2}] "$supplies supply pins"

# Read each timing model and find its slowest clock-to-output at the
# smallest load
set slowest {}
foreach corner $corners {
  set library ${design}_$corner
  read_liberty $views/$library.lib
  compare_ports "$corner Liberty" [lmap pin [get_lib_pins -quiet $library/$design/*] { get_name $pin }]
  set longest 0.0
  set edge 0
  set channel [open $views/$library.lib]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {timing_type : (\S+);} $line -> type]} {
      set edge [expr {$type in {rising_edge falling_edge}}]
    } elseif {$edge && [regexp {cell_(rise|fall)\(} $line]} {
      set edge 2
    } elseif {$edge == 2 && [regexp {values\("([0-9.]+)} $line -> delay]} {
      set longest [expr {max($longest, $delay)}]
      set edge 1
    }
  }
  close $channel
  lappend slowest $longest
}
lassign $slowest slow typical fast
verdict "clock to output" [expr {$fast < $typical && $typical < $slow}] \
  "slowest at the smallest load, [join [lmap corner $corners delay $slowest { format "%s %.3f ns" $corner $delay }] ", "]"

# Annotate the netlist from each corner's parasitics. Outputs of the
# tree's dummy loads are left open, so they drive no net.
foreach corner $corners {
  set spef $views/${design}_$corner.spef
  read_spef -name $corner $spef
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  set open 0
  set unannotated {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      if {[[sta::find_pin $name] net] ne "NULL"} {
        lappend unannotated $name
      } else {
        incr open
      }
    }
  }
  set count [exec grep -c {^\*D_NET} $spef]
  verdict "$corner SPEF" [expr {![llength $unannotated]}] \
    "$count nets, [llength $unannotated] connected drivers unannotated[expr {[llength $unannotated] ? " ([lrange $unannotated 0 4])" : ""}], $open open outputs"
}

# Read the pin list
set channel [open $views/${design}_pins.csv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set listed [lmap line [lrange $lines 1 end] { lindex [split $line ,] 0 }]
verdict "pin list header" [expr {[lindex $lines 0] eq "pin,direction,edge,layer,x_um,y_um,width_um,height_um"}] [lindex $lines 0]
verdict "pin list rows" [expr {[llength $listed] == [llength [lsort -unique $listed]]}] \
  "[llength $listed] rows, [expr {[llength $listed] - [llength [lsort -unique $listed]]}] repeated"
compare_ports "pin list" $listed

# Hold each listed pin to its edge of the abstract, so that the list and the
# LEF come from the same outline revision
set lef_units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {$master eq "NULL" ? 0.0 : [$master getWidth] / $lef_units}]
set height [expr {$master eq "NULL" ? 0.0 : [$master getHeight] / $lef_units}]
set off_edge {}
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] name direction edge layer x y pin_width pin_height
  if {![string is double -strict $x] || ![string is double -strict $y] ||
      ![string is double -strict $pin_width] || ![string is double -strict $pin_height]} {
    lappend off_edge "$name unparsed"
    continue
  }
  switch $edge {
    west { set distance [expr {$x - $pin_width / 2.0}] }
    east { set distance [expr {$width - $x - $pin_width / 2.0}] }
    north { set distance [expr {$height - $y - $pin_height / 2.0}] }
    south { set distance [expr {$y - $pin_height / 2.0}] }
    default {
      lappend off_edge "$name on no edge"
      continue
    }
  }
  if {abs($distance) > 0.0005} {
    lappend off_edge "$name $edge"
  }
}
verdict "pin list outline" [expr {$width > 0.0 && ![llength $off_edge]}] \
  "[format %.2f $width] x [format %.2f $height] um abstract, [llength $off_edge] pins off their edge[expr {[llength $off_edge] ? " ([lrange $off_edge 0 4])" : ""}]"

# Read each mode's constraints on the netlist
foreach mode {func shift} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $views/${design}_$mode.sdc} message]
  set report [sta::redirect_string_end]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $report]
  verdict "$mode SDC" [expr {!$failed && !$unmatched && [llength [all_clocks]] == 2}] \
    "[llength [all_clocks]] clocks, $unmatched names that match nothing[expr {$failed ? ", $message" : ""}]"
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all views passed"
