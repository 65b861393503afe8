set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set member_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lag_member"} {
    regexp {(\d+)} [$inst getName] -> member
    dict set member_cells $member $inst
  }
}
set members [dict size $member_cells]
set rows [expr {$members / 2}]
set member_master [[dict get $member_cells 0] getMaster]
set member_width [expr {[$member_master getWidth] / double($dbu)}]
set member_height [expr {[$member_master getHeight] / double($dbu)}]

# edge strips for port buffers, the spine, and 8.64 um channels between pairs
set edge_strip 4.32
set spine_width 99.36
set channel 8.64
set south_channel 8.64
set row_pitch [expr {$member_height + $channel}]
set die_width [expr {2 * $edge_strip + 2 * $member_width + $spine_width}]
set die_height [expr {$south_channel + $rows * $row_pitch - $channel}]
set spine_left [expr {$edge_strip + $member_width}]
set spine_right [expr {$spine_left + $spine_width}]
set halo 1.08
