# every track starts at the origin, so mirrored copies land on the top's
# tracks; M2 keeps the kit's seven tracks per row, in line with the cell
# pins, and M6 leaves out one track in three (y = 0.192 n) for the top's buses
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc add_tracks {layer_name x_pitch y_pitch {y_offsets {0}} {y_period {}}} {
  set layer [$::tech findLayer $layer_name]
  set grid [odb::dbTrackGrid_create $::block $layer]
  set x_step [expr {round($x_pitch * $::dbu)}]
  $grid addGridPatternX 0 [expr {[$::die dx] / $x_step + 1}] $x_step
  if {$y_period eq ""} {
    set y_period $y_pitch
  }
  set y_step [expr {round($y_period * $::dbu)}]
  foreach offset $y_offsets {
    set origin [expr {round($offset * $::dbu)}]
    $grid addGridPatternY $origin [expr {([$::die dy] - $origin) / $y_step + 1}] $y_step
  }
}

add_tracks M1 0.036 0.036
add_tracks M2 0.036 0.036 {0.045 0.081 0.117 0.153 0.189 0.225 0.270} 0.270
add_tracks M3 0.036 0.036
add_tracks M4 0.036 0.048
add_tracks M5 0.048 0.048
add_tracks M6 0.048 0.064 {0.064 0.128} 0.192
