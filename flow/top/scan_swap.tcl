# Every flop but the two stages of a synchronizer becomes the scan flop of its
# size and threshold, with its enable on scan_en. Scan inputs stay open until
# the chains are stitched after a first placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[regexp {^(.*\.)first_stage} [$inst getName] -> prefix]} {
    lappend synchronizers $prefix
  }
}
if {![llength $synchronizers]} {
  error "scan swap: no synchronizer found by its first_stage register"
}

set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  if {[lsearch -glob $synchronizers "[string range $name 0 [string last . $name]]"] >= 0} {
    incr kept
    continue
  }
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no $scan_name for $name"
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
puts "scan swap: $swapped scan flops, $kept synchronizer flops kept"
