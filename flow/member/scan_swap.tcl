# every flop but the two stages of each synchronizer becomes the scan flop
# of its size and threshold; scan inputs stay open until stitching
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set flops {}
set sync_prefixes {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} continue
  lappend flops $inst
  if {[regexp {^(.*)first_stage} [$inst getName] -> prefix]} {
    lappend sync_prefixes $prefix
  }
}
set sync_prefixes [lsort -unique $sync_prefixes]
if {![llength $sync_prefixes]} {
  error "no synchronizer found by its first_stage register"
}

set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set in_sync 0
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] == 0} {
      set in_sync 1
      break
    }
  }
  if {$in_sync} {
    incr kept
    continue
  }

  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops to scan flops, $kept synchronizer flops in [llength $sync_prefixes] synchronizers kept"
