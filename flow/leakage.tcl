set started [clock seconds]
source flow/corners.tcl
source flow/figures.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/mud_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
file mkdir $build/reports
write_figures $build/reports/5_4_before_leakage.txt

# leakage by threshold swaps
# a slower threshold keeps the cell's layout and wires, so no net is routed
# again. each cell goes one step slower, SL to L and then L to R, in order of
# its slack, and stays only while its outputs keep 30 ps of setup at SS, so a
# later swap on the same path is judged on the slack that the earlier ones
# left. the clock network keeps its cells, so no arrival moves.
set margin 30.0
set block [ord::get_db_block]
set db [ord::get_db]

proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc in_clock_network {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG|DLL|TAP|FILLER|DECAP)} $master]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set swaps {}
foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" twin]} continue
    if {[in_clock_network $inst] || [$db findMaster $twin] eq "NULL"} continue
    set slack [output_slack [get_cells [$inst getName]]]
    if {$slack < $margin + 5} continue
    lappend candidates [list $slack [$inst getName] $master $twin]
  }
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master twin
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $twin]
    if {[output_slack [get_cells $name]] < $margin} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    incr kept
  }
  dict set swaps $from $kept
  puts "leakage: $from to $to, [llength $candidates] candidates, $kept kept, [expr {[clock seconds] - $started}] s"
}

write_figures $build/reports/5_4_after_leakage.txt
set report [open $build/reports/5_4_leakage.txt w]
dict for {from kept} $swaps { puts $report "swaps from $from: $kept" }
puts $report "setup at SS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] ps, hold at FF [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] ps"
close $report
write_db $build/5_4_patch.odb
