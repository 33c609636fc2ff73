# Narrow outline widened back to the base width
# Fails: utilization

# Widen the die, the core and the rows that end at the east core edge by one
# tenth of the core, rounded up to whole sites as the floorplan rounds the strip
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set extra_sites [expr {int(ceil([$core dx] / 10.0 / $site_width))}]
set extra [expr {$extra_sites * $site_width}]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] != [$core xMax]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set sites [expr {[$row getSiteCount] + $extra_sites}]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
