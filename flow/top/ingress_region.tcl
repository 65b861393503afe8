# The ingress skid entries stand in a band across the spine at the south
# edge, beside the ingress pins, so that the port paths stay short and their
# hold buffers cheap. The band holds the entries at half density.
set entries {}
set entry_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_hub.u_in[01]_skid.g_entry*} [$inst getName]]} {
    lappend entries $inst
    set master [$inst getMaster]
    set entry_area [expr {$entry_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set row_height 0.27
set band_rows [expr {int(ceil($entry_area / 0.5 / $spine_width / $row_height))}]
set band_top [expr {$band_rows * $row_height}]

set region [odb::dbRegion_create $block ingress_entries]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($spine_left * $dbu)}] 0 \
  [expr {round($spine_right * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region ingress_entries]
foreach inst $entries {
  $group addInst $inst
}
puts [format "ingress region: %d entry cells, %.0f um2, in a band %.2f um tall" \
  [llength $entries] $entry_area $band_top]
