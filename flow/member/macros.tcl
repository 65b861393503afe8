# SRAM pins are all on the west edge, so the first two of each row face each
# other (MY, R0) across one pin channel, as do the next two, and the fifth
# stands flush with the east edge facing west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# data words 0 to 7 and the check word in name order, then the sideband
set data_macros {}
set sideband_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend data_macros [$inst getName] }
    fakeram7_256x32 { lappend sideband_macros [$inst getName] }
  }
}
set data_macros [lsort -dictionary $data_macros]
if {[llength $data_macros] != 9 || [llength $sideband_macros] != 1} {
  error "expected nine data and one sideband SRAM, found [llength $data_macros] and [llength $sideband_macros]"
}
set rows [list [lrange $data_macros 0 4] [concat [lrange $data_macros 5 8] $sideband_macros]]

# columns on the 0.432 um grid; the three channels share what is left over
set grid 0.432
set setback [expr {round(20.0 / $grid) * $grid}]
set pair_gap [expr {2 * $grid}]
set macro_width [expr {[[[$block findInst [lindex $data_macros 0]] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[$block findInst [lindex $data_macros 0]] getMaster] getHeight] / double($dbu)}]
set channel [expr {($die_width - $setback - 5 * $macro_width - $pair_gap) / 3.0}]
proc on_grid {x} {
  expr {ceil($x / $::grid - 1e-6) * $::grid}
}
set columns [list $setback]
lappend columns [on_grid [expr {[lindex $columns 0] + $macro_width + $channel}]]
lappend columns [on_grid [expr {[lindex $columns 1] + $macro_width + $pair_gap}]]
lappend columns [on_grid [expr {[lindex $columns 2] + $macro_width + $channel}]]
set orientations {MY R0 MY R0 R0}

set row_origins [list 0 [expr {$die_height - $macro_height}]]
foreach row $rows y $row_origins {
  foreach name $row column [lrange $columns 0 3] orientation $orientations {
    if {$column eq ""} {
      set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
      set column [expr {$die_width - $width}]
    }
    place_macro -macro_name $name -location [list $column $y] -orientation $orientation
    puts [format "macro %-40s %8.3f %8.3f %s" $name $column $y $orientation]
  }
}
