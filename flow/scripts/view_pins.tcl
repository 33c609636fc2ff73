# Pin placement list

set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# Find each signal pin's edge, layer and centre
set rows {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] != 1} {
    error "[$port getName] has [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  set box [$pin getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } else {
    error "[$port getName] touches no edge of the die"
  }
  set shapes [$pin getBoxes]
  if {[llength $shapes] != 1} {
    error "[$port getName] has [llength $shapes] shapes"
  }
  set layer [[[lindex $shapes 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  lappend rows [list [lsearch {west north east south} $edge] $along [$port getName] \
    [string tolower [$port getIoType]] $edge $layer [format %.4f $x] [format %.4f $y] \
    [format %.4f [expr {[$box dx] / $dbu}]] [format %.4f [expr {[$box dy] / $dbu}]]]
}

# Write the pins edge by edge, west and east from south to north, north and
# south from west to east
set file [open $views/${design}_pins.csv w]
puts $file "pin,direction,edge,layer,x_um,y_um,width_um,height_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
  puts $file [join [lrange $row 2 end] ,]
}
close $file
puts "pins: [llength $rows] pins written to $views/${design}_pins.csv"

# Write the outline beside the list for the pin comparison
if {[info exists ::env(PINS_OUTLINE)]} {
  set strip [odb::dbDoubleProperty_find $block strip_width]
  set revision [odb::dbStringProperty_find $block revision]
  set file [open $::env(PINS_OUTLINE) w]
  puts $file "revision,die_width_um,die_height_um,strip_width_um"
  puts $file [join [list [expr {$revision eq "NULL" ? "" : [$revision getValue]}] \
    [format %.4f [expr {[$die dx] / $dbu}]] [format %.4f [expr {[$die dy] / $dbu}]] \
    [expr {$strip eq "NULL" ? "" : [format %.4f [$strip getValue]]}]] ,]
  close $file
  puts "pins: outline written to $::env(PINS_OUTLINE)"
}
