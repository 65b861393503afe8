set_thread_count $::env(FLAT_THREADS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# level name from the top's placement
set level ""
set def [open $::env(FLAT_TOP_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> level] || [string match "COMPONENTS *" $line]} {
    break
  }
}
close $def
if {$level eq ""} {
  error "flat timing: no DESIGN in $::env(FLAT_TOP_DEF)"
}

# both levels, linked with the partition's hierarchy kept
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_MEMBER_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $level

# The partition instances are the top's hierarchical cells. They come renamed
# from g_member[N].u_member to g_member_N.u_member, because read_spef -path
# finds no instance whose name holds brackets. Reports give the netlist's
# names again. The top's constraints set globals of their own, members among
# them.
set partition_index {}
set prefixes {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)g_member_(\d+)\.u_member$} $name -> prefix index]} {
    error "flat timing: hierarchical instance $name is not a renamed partition"
  }
  dict set partition_index $name $index
  lappend prefixes $prefix
}
set partitions [lsort -dictionary [dict keys $partition_index]]
set partition_count [llength $partitions]
set prefixes [lsort -unique $prefixes]
set numbered {}
for {set index 0} {$index < $partition_count} {incr index} {
  lappend numbered $index
}
if {!$partition_count || [llength $prefixes] != 1 || [lsort -integer [dict values $partition_index]] ne $numbered} {
  error "flat timing: partitions $partitions are not numbered from 0 under one prefix"
}
set partition_prefix [lindex $prefixes 0]
set renamed_pattern "^([regsub -all {[][{}()*+?.\\^$|]} $partition_prefix {\\&}])g_member_(\\d+)\\.u_member"

# parasitics, the partition's file once for each copy; the placed stand-ins
# have none, so their wires count as ideal
set parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : "extracted"}]
if {$parasitics eq "extracted"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_MEMBER_SPEF)
  }
}

# Drivers with no load (such as an adder's unused carry) have nothing to
# annotate, so only loaded ones count.
set unannotated 0
if {$parasitics eq "extracted"} {
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set file [open $out/annotation.rpt]
  set kind ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set kind [expr {$partial eq "" ? "none" : "partial"}]
    } elseif {[string index $line 0] eq " " && $kind ne ""} {
      set driver [get_pins -quiet [string trim $line]]
      set loads -1
      if {![llength $driver]} {
        set driver [get_ports -quiet [string trim $line]]
        set loads 0
      }
      incr loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]]]
      if {$kind eq "partial" || $loads > 0} {
        incr unannotated
      }
    }
  }
  close $file
}

# constraints of the top in this mode
# The placed stand-ins have no clock tree yet, so their clocks stay ideal.
set SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set typical_only_cells {*/fakeram_256x64 */fakeram7_256x32}
read_sdc $::env(FLAT_SDC)

# The SRAMs have a typical view only, so their setup and hold checks both
# grow by 10%, as the partition's own constraints have it.
set_timing_derate -early 1.10 -cell_check [get_lib_cells $typical_only_cells]
set_timing_derate -late 1.10 -cell_check [get_lib_cells $typical_only_cells]

proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc netlist_name {name} {
  regsub $::renamed_pattern $name {\1g_member[\2].u_member}
}

proc named {cells} {
  set found {}
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      lappend found $cell
    }
  }
  return $found
}

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "level $level"
puts $summary "partitions $partition_count"
puts $summary "partition_prefix [expr {$partition_prefix eq "" ? "none" : $partition_prefix}]"
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "parasitics $parasitics"
puts $summary "clocks $::env(FLAT_CLOCKS)"
puts $summary "unannotated_drivers $unannotated"

# accepted misses: check, mode, corner and endpoint, each may be *, then the reason
set accepted {}
if {$::env(FLAT_ACCEPTED) ne "" && [file exists $::env(FLAT_ACCEPTED)]} {
  set file [open $::env(FLAT_ACCEPTED)]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] < 5 || [lindex $line 0] ni {setup hold *}} {
      error "$::env(FLAT_ACCEPTED):$number: expected check, mode, corner, endpoint and a reason"
    }
    lappend accepted [lrange $line 0 3]
  }
  close $file
}

proc is_accepted {check endpoint} {
  foreach entry $::accepted {
    lassign $entry accepted_check accepted_mode accepted_corner pattern
    # only * is a wildcard, because names hold brackets
    set pattern [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
    if {[string match $accepted_check $check] && [string match $accepted_mode $::mode] &&
        [string match $accepted_corner $::corner] && [string match $pattern $endpoint]} {
      return 1
    }
  }
  return 0
}

# worst slack and every failing endpoint
set open_misses 0
set misses [open $out/misses.txt w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set endpoint [netlist_name [get_full_name [get_property $path endpoint]]]
    incr failing
    set total [expr {$total + $slack}]
    if {[is_accepted $check $endpoint]} {
      puts $misses [format "%s %.1f accepted %s" $check $slack $endpoint]
    } else {
      puts $misses [format "%s %.1f open %s" $check $slack $endpoint]
      incr open_misses
    }
  }
  set slack [worst $delay]
  if {$slack eq ""} {
    error "flat timing: no constrained $check path"
  }
  puts $summary [format "%s_worst %.1f" $check $slack]
  puts $summary [format "%s_total %.1f" $check $total]
  puts $summary "${check}_failing $failing"
  report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $out/$check.rpt
}
close $misses
puts $summary "open_misses $open_misses"

# rows from the top's placement: the partitions' origins, bottom up, and
# each row reaches up to the next. The linked netlist gives each copy a module
# of its own, so the partition's master comes from the DEF.
set cell_y {}
set cell_master {}
set def [open $::env(FLAT_TOP_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    set name [string map {\\ ""} $name]
    dict set cell_y $name $y
    dict set cell_master $name $master
  }
}
close $def
set partition_module ""
foreach partition $partitions {
  set name [netlist_name $partition]
  if {![dict exists $cell_y $name]} {
    error "flat timing: partition $name is not placed in $::env(FLAT_TOP_DEF)"
  }
  lappend partition_module [dict get $cell_master $name]
}
set partition_module [lsort -unique $partition_module]
set placed_rows {}
dict for {name master} $cell_master {
  if {$master in $partition_module} {
    lappend placed_rows [dict get $cell_y $name]
  }
}
if {[llength $partition_module] != 1 || [llength $placed_rows] != $partition_count} {
  error "flat timing: [llength $placed_rows] instances of $partition_module in $::env(FLAT_TOP_DEF), $partition_count partitions in the netlist"
}
set row_bottoms [lsort -integer -unique $placed_rows]
set partition_row {}
foreach partition $partitions {
  set y [dict get $cell_y [netlist_name $partition]]
  dict set partition_row [dict get $partition_index $partition] [lsearch -exact $row_bottoms $y]
}
puts $summary "partition_rows [llength $row_bottoms]"
dict for {index row} $partition_row {
  puts $summary "partition_row $index $row"
}

proc row_of {y} {
  set found 0
  for {set row 0} {$row < [llength $::row_bottoms]} {incr row} {
    if {$y >= [lindex $::row_bottoms $row]} {
      set found $row
    }
  }
  return $found
}

# registers and macros by level and row
set groups {}
set unplaced {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp "$renamed_pattern/" $name -> prefix index]} {
    dict lappend groups "member $index" $name
  } elseif {[dict exists $cell_y $name]} {
    dict lappend groups "spine [row_of [dict get $cell_y $name]]" $name
  } else {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "flat timing: [llength $unplaced] registers of the top are not in $::env(FLAT_TOP_DEF), such as [lrange $unplaced 0 2]"
}

# hold per row
for {set row 0} {$row < [llength $row_bottoms]} {incr row} {
  set row_groups {}
  foreach index [lsort -integer [dict keys $partition_row]] {
    if {[dict get $partition_row $index] == $row} {
      lappend row_groups "member $index"
    }
  }
  foreach group [concat $row_groups [list "spine $row"]] {
    if {![dict exists $groups $group]} {
      puts $summary "hold_row $row $group none"
      continue
    }
    set slack [worst min -to [get_cells [dict get $groups $group]]]
    puts $summary [format "hold_row %d %s %s %s" $row {*}$group [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
  }
}

# re-spray read, stage by stage for each member
if {$mode eq "func"} {
  foreach partition $partitions {
    set index [dict get $partition_index $partition]
    set requests [get_pins $partition/respray_req_*]
    set returns [get_pins -filter "direction == output" $partition/respray_*]
    set srams [get_cells $partition/*u_macro]
    if {![llength $requests] || ![llength $returns] || [llength $srams] != 10} {
      error "flat timing: $partition has [llength $requests] request pins, [llength $returns] return pins and [llength $srams] SRAMs"
    }
    set launches [named [get_fanin -to $requests -startpoints_only -only_cells]]
    set corrected [named [get_fanin -to $returns -startpoints_only -only_cells]]
    set captures [named [get_fanout -from $returns -endpoints_only -only_cells]]
    set stages [list \
      request [list -to $launches] \
      member_input [list -through $requests] \
      sram_address [list -to $srams] \
      sram_data [list -from $srams] \
      correction [list -to $corrected] \
      member_output [list -through $returns] \
      capture [list -from $captures]]
    foreach {stage selection} $stages {
      foreach {check delay} {setup max hold min} {
        set slack [worst $delay {*}$selection]
        if {$slack eq ""} {
          error "flat timing: no $check path in the re-spray stage $stage of $partition"
        }
        puts $summary [format "respray %d %s %s %.1f" $index $stage $check $slack]
      }
    }
  }
}

# clock arrival at every register, macros and clock gates aside. The SRAM
# views carry no macro flag in this session, so the SRAMs are left out by
# their cell names.
if {$mode eq "func"} {
  set arrivals [open $out/clock_arrival.txt w]
  puts $arrivals "# clocks $::env(FLAT_CLOCKS)"
  puts $arrivals "# register clock pin, early and late arrival of the rising clk edge in ps"
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_property [get_lib_cells -of_objects $cell] name]
    if {[get_property $cell is_macro] || [string match ICG* $cell_name] || [string match fakeram* $cell_name]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "flat timing: no clk arrival at [get_full_name $pin]"
    }
    puts $arrivals "[netlist_name [get_full_name $pin]] $early $late"
  }
  close $arrivals
}

# worst paths into the SRAMs of every partition copy
set sram_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] -filter "direction == input"]
if {![llength $sram_pins]} {
  error "flat timing: no SRAM input pin found"
}
foreach {check delay} {setup max hold min} {
  set slack [worst $delay -to $sram_pins]
  if {$slack eq ""} {
    error "flat timing: no $check path into an SRAM"
  }
  puts $summary [format "sram_%s_worst %.1f" $check $slack]
}

puts $summary complete
close $summary
if {$unannotated} {
  puts "flat timing: $unannotated drivers without full parasitics ($mode, $corner)"
}
if {$open_misses} {
  puts "flat timing: $open_misses endpoints with negative slack that no accepted miss lists ($mode, $corner)"
}
if {$unannotated || $open_misses} {
  exit 1
}
