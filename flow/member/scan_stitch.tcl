# chains 0 to 14 take the clk flops and chain 15 the ring_clk flops, each a
# run of a snake over bands of the placement; scan flops have only QN, so
# every link inverts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 4.32

proc clock_source {net} {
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
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $source [list $band $key [$inst getName]]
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

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# synthesis ties the scan outputs low; the tie cell goes, and the last flop
# of the chain drives the port
proc stitch {chain flops} {
  set net [port_net "scan_in\[$chain\]"]
  foreach name $flops {
    set inst [$::block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      set cell [$iterm getInst]
      if {[string match TIELO* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
  puts [format "scan chain %2d: %4d flops" $chain [llength $flops]]
}

set core_flops [snake [dict get $domains clk]]
set core_chains 15
set chain_length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $chain_length}]
  stitch $chain [lrange $core_flops $first [expr {$first + $chain_length - 1}]]
}
stitch 15 [snake [dict get $domains ring_clk]]

set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  puts $chain_file "chain $chain"
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    puts $chain_file "  [$next getName]"
    set net [[$next findITerm QN] getNet]
  }
}
close $chain_file
