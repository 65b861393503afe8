# slack per corner and the cell count, one figure a line
set figures [open $::env(TOP_BUILD)/$stage.figures w]
foreach scene {slow fast} {
  puts $figures [format "setup_wns_${scene}_ps %.1f" [worst_slack -max -scene $scene]]
  puts $figures [format "setup_tns_${scene}_ps %.1f" [total_negative_slack -max -scene $scene]]
  puts $figures [format "hold_wns_${scene}_ps %.1f" [worst_slack -min -scene $scene]]
  puts $figures [format "hold_tns_${scene}_ps %.1f" [total_negative_slack -min -scene $scene]]
}
set cells 0
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  } else {
    incr cells
  }
}
puts $figures "cells $cells"
puts $figures "physical_cells $physical"
close $figures
puts [exec cat $::env(TOP_BUILD)/$stage.figures]
