# Every load of a tap heads one group: a partition's clock pin, a clock gate
# with its registers, or the tree of the band's other registers. A group's
# arrival is the mean over its registers, and a partition's is its pin plus
# the insertion delay that its timing view gives.
set partition_views [dict create slow $::env(MEMBER_LIB) fast $::env(MEMBER_FAST_LIB)]
set view_slew 20.0

proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock groups: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# max_clock_tree_path of the view's clk pin, rising, at the given input slew
proc view_insertion {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0} {
    error "clock groups: $file has no insertion delay on clk"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set partition_insertion {}
dict for {scene file} $partition_views {
  dict set partition_insertion $scene [view_insertion $file $view_slew]
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# registers and partition pins behind a clock pin, through buffers and gates
proc clock_sinks {iterm} {
  set found {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      lappend found $pin
      continue
    }
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend queue $next
      }
    }
  }
  return $found
}

proc group_arrival {sinks scene} {
  set first [lindex $sinks 0]
  if {[[[$first getInst] getMaster] getName] eq "lag_member"} {
    return [expr {[clock_arrival [sta_pin $first] $scene] + [dict get $::partition_insertion $scene]}]
  }
  set step [expr {max(1, [llength $sinks] / 24)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    set total [expr {$total + [clock_arrival [sta_pin [lindex $sinks $i]] $scene]}]
    incr count
  }
  expr {$total / $count}
}

proc group_name {head sinks} {
  set inst [[lindex $sinks 0] getInst]
  if {[[$inst getMaster] getName] eq "lag_member"} {
    return "partition [$inst getName]"
  }
  while {[regexp {^clk_(delay|balance)} [[$head getInst] getName]]} {
    foreach next [[[[$head getInst] findITerm Y] getNet] getITerms] {
      if {[$next isInputSignal]} {
        set head $next
      }
    }
  }
  set master [[[$head getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    return "gate [[$head getInst] getName]"
  }
  return "registers [[$head getInst] getName]"
}

# {tap head_iterm sinks} for every load of every tap
proc clock_groups {} {
  set groups {}
  for {set row 0} {$row < $::rows} {incr row} {
    foreach iterm [[$::block findNet clk_tap_${row}_out] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend groups [list $row $iterm [clock_sinks $iterm]]
      }
    }
  }
  return $groups
}
