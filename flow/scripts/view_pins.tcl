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
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  lappend rows [list [lsearch {west north east south} $edge] $along [$port getName] \
    [string tolower [$port getIoType]] $edge $layer [format %.4f $x] [format %.4f $y]]
}

# Write the pins edge by edge, west and east from south to north, north and
# south from west to east
set file [open $views/${design}_pins.csv w]
puts $file "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
  puts $file [join [lrange $row 2 end] ,]
}
close $file
puts "pins: [llength $rows] pins written to $views/${design}_pins.csv"
