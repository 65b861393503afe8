# the routed partition with its extracted parasitics, or an earlier stage
# with estimates, the clocks propagated once a tree stands
set source_stage $::env(MEMBER_ABSTRACT_FROM)
set clock_tree_built [expr {[string index $source_stage 0] >= 4}]
read_stage $source_stage
if {[file exists $build/$source_stage.spef]} {
  load_parasitics $build/$source_stage.spef
} elseif {$clock_tree_built} {
  load_parasitics placement
} else {
  estimate_parasitics -placement
}
