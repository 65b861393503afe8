# Once the tree is built, each chain of the top is put in order by the clock
# net at its flops, keeping the placement's order inside each net. Links
# between flops of one leaf share their whole clock path, so the shift paths
# need far less hold repair. Chains keep their flops and their lengths.
set own_chains 40

proc single_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc from_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# from a scan input pin back through buffers to the flop or port behind it
proc scan_source {net} {
  while {![from_input_port $net]} {
    set driver [single_driver $net]
    if {$driver eq ""} {
      error "scan reorder: [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      return [$driver getInst]
    }
    if {![string match BUF* $master]} {
      error "scan reorder: [$net getName] is driven by $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc chain_flops {chain} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set flop [scan_source [$port getNet]]
  while {$flop ne ""} {
    set flops [linsert $flops 0 $flop]
    set flop [scan_source [[$flop findITerm SI] getNet]]
  }
  return $flops
}

# the pin that the chain's last flop drives toward scan_out
proc tail_pin {chain last} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set pin $port
  while {$net ne [[$last findITerm QN] getNet]} {
    set driver [single_driver $net]
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [single_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

for {set chain 0} {$chain < $own_chains} {incr chain} {
  set flops [chain_flops $chain]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set head [[$first findITerm SI] getNet]
  set tail [tail_pin $chain $last]

  set position 0
  set keyed {}
  set groups {}
  foreach flop $flops {
    set clock [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $groups $clock]} {
      dict set groups $clock [dict size $groups]
    }
    lappend keyed [list [dict get $groups $clock] $position $flop]
    incr position
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # The last flop keeps its place. Its path to scan_out can start on a buffer
  # that also drives logic, and moving that buffer would move the logic too.
  set order [lsearch -all -inline -not -exact $order $last]
  lappend order $last

  set freed {}
  set net $head
  foreach flop $order {
    set pin [$flop findITerm SI]
    set old [$pin getNet]
    if {$old ne $net} {
      $pin disconnect
      $pin connect $net
      lappend freed [$old getName]
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    set old [$tail getNet]
    $tail disconnect
    $tail connect $net
    lappend freed [$old getName]
  }
  foreach name [lsort -unique $freed] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      drop_unloaded $old
    }
  }
  if {[llength [chain_flops $chain]] != [llength $flops]} {
    error "scan reorder: chain $chain changed length"
  }
  puts [format "scan reorder: chain %2d, %3d flops in %2d clock nets" $chain [llength $flops] [dict size $groups]]
}
