# Nets that the router leaves in a violation lose their wires and are routed
# again, up to three times: the last violations have been shorts between
# neighbouring scan pins at the spine's south corners, which the router's own
# later rounds did not clear.
proc violation_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  lsort -unique $nets
}

proc route_violations_again {report} {
  set block [ord::get_db_block]
  set base [file rootname $report]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets {}
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      return $report
    }
    puts "route again, pass $pass: [join [lmap net $nets {$net getName}] {, }]"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set report ${base}_again$pass.rpt
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  return $report
}
