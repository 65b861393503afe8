# One M6 track in three is kept for the chip's buses over the port. The
# reserved tracks lie at multiples of 0.192 um from the die corner, which
# every partition origin shares, so both levels block the same tracks.
set m6 [[ord::get_db_tech] findLayer M6]
set period [expr {round(0.192 * $dbu)}]
set half_width [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $period} {
  set bottom [expr {max($y - $half_width, [$die yMin])}]
  set top [expr {min($y + $half_width, [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
}
