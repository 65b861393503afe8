# The top's own chains 0 to 38 take the clk flops and chain 39 the ring_clk
# flops, each a run of one snake over 4.32 um bands of the first placement.
# Scan flops have only QN, so every link inverts. Chains 40 and up belong to
# the partitions and are wired in the RTL.
set core_chains 39
set ring_chain 39
set longest 400
set band_height 4.32

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan stitch: [$inst getName] is clocked from '$source'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / $band_height)}]
  dict lappend domains $source [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName]]
}

proc snake {flops} {
  lmap flop [lsort -integer -index 0 [lsort -real -index 1 $flops]] { lindex $flop 2 }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Synthesis ties each scan output low with a cell of its own. That cell goes,
# and the last flop of the chain drives the port.
proc stitch {chain flops} {
  if {[llength $flops] > $::longest} {
    error "scan stitch: chain $chain would hold [llength $flops] flops"
  }
  set net [port_net "scan_in\[$chain\]"]
  foreach name $flops {
    set inst [$::block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "${name}_scan"]
      $output connect $net
    }
  }
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
  puts [format "scan chain %2d: %3d flops" $chain [llength $flops]]
}

set core_flops [snake [dict get $domains clk]]
set chain_length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $chain_length}]
  stitch $chain [lrange $core_flops $first [expr {$first + $chain_length - 1}]]
}
stitch $ring_chain [snake [dict get $domains ring_clk]]
