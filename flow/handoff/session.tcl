set_thread_count $::env(HANDOFF_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# one corner per session
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

set level $::env(HANDOFF_LEVEL)
set spef $::env(HANDOFF_SPEF)
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# a load that the SDC sets after a SPEF is timed wrongly until the SPEF is
# read again, so that is read twice
proc read_constraints {sdc} {
  read_spef $::spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::spef
}

proc slack_value {object side} {
  set slack [get_property $object slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  format %.3f $slack
}

# worst setup and hold slack through each port, and at the top through each
# pin of the partitions
proc write_slacks {file_name} {
  set out [open $file_name w]
  puts $out "kind,name,direction,setup,hold"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $out [join [list port [get_full_name $port] [get_property $port direction] \
      [slack_value $port max] [slack_value $port min]] ,]
  }
  set partitions [get_cells -quiet -filter "ref_name == lag_member" *]
  foreach pin [get_pins -quiet -of_objects $partitions] {
    if {[get_property $pin direction] ni {input output}} continue
    puts $out [join [list pin [get_full_name $pin] [get_property $pin direction] \
      [slack_value $pin max] [slack_value $pin min]] ,]
  }
  close $out
}
