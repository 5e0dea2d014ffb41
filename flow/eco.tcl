source flow/corners.tcl
source flow/figures.tcl
read_db $build/5_2_route.odb
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc constraints/mud_func.sdc
unset_case_analysis [get_ports scan_en]
# a master swap drops the parasitics of the cell's nets in the timer, so
# they are read again after every change; the wires themselves stay
proc refresh_parasitics {} {
  global build
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
  }
}
refresh_parasitics
file mkdir $build/reports
write_figures $build/reports/5_3_before_eco.txt

# threshold swaps on the routed database
# only swaps between the threshold flavours of one cell, whose layouts are
# the same, so that every pin and wire stays where the router put it and no
# route is redone. other moves of the repair (sizing, buffering, pin swaps,
# cloning) would change pins under the wires, and are left out.
proc base_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# clock gates keep their flavour: a faster gate would clock its whole
# branch earlier (the first trial of this stage moved hold at FF from -41
# to -48 ps that way), so the logic that feeds their enables is swapped
# instead

# cells on the failing setup paths at SS go to slvt, pass after pass until
# no path fails or no cell is left to swap. a cell through which hold has
# under 15 ps at either corner keeps its flavour, since the faster cell
# would eat that margin. clock gates and clock buffers are never swapped.
proc swap_to_slvt {passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::worst_slack_cmd max
    # the pins are gathered first and judged after: a slack query or a swap
    # invalidates the paths found
    set pins {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { lappend pins $pin }
      }
    }
    set chosen {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
      if {[string match ICG* $base]} continue
      # hold buffers keep their flavour: they are there to be slow
      if {[string match HB* $base] || [string match hold* [$inst getName]]} continue
      # the points of a path include its clock network, whose buffers keep
      # their flavour: a faster clock buffer moves every register below it
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
      if {[regexp {^(clkbuf|delaybuf|clkload|macro_clock_buffer)} [$inst getName]] || [string match *_clock_buffer [$inst getName]]} continue
      set hold_path [find_timing_paths -path_delay min -through $pin -scenes {slow fast}]
      if {$hold_path ne "" && [get_property $hold_path slack] < 15} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      dict set chosen [$inst getName] $faster
    }
    # each cell passed the hold test alone, but cells on one short path add
    # up, so a pass that makes hold worse at either corner is taken back
    # whole, and the swaps end there
    set block [ord::get_db_block]
    set hold_before [sta::worst_slack_cmd min]
    set hold_tns_before [sta::total_negative_slack_cmd min]
    set old {}
    dict for {name faster} $chosen {
      set inst [$block findInst $name]
      lappend old $inst [$inst getMaster]
      $inst swapMaster $faster
    }
    refresh_parasitics
    set count [dict size $chosen]
    if {[sta::worst_slack_cmd min] < $hold_before || [sta::total_negative_slack_cmd min] < $hold_tns_before} {
      foreach {inst master} $old { $inst swapMaster $master }
      refresh_parasitics
      puts "slvt pass $pass: $count swaps made hold worse and were taken back"
      break
    }
    puts [format "slvt pass %d: %d cells swapped, setup %.1f ps" $pass $count [expr {1e12 * [sta::worst_slack_cmd max]}]]
    incr total $count
    if {!$count} break
  }
  return $total
}
swap_to_slvt 6

# every change must be a flavour swap: anything else fails the stage
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} { error "eco: new instance $name ($master)" }
  set old [dict get $before $name]
  if {$old eq $master} continue
  if {[base_name $old] ne [base_name $master]} { error "eco: $name changed from $old to $master" }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: instances were removed" }
puts "cells swapped to another threshold: $swapped"

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/5_3_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/5_3_hold.rpt
write_figures $build/reports/5_3_summary.txt
write_db $build/5_3_eco.odb
