set started [clock seconds]
source flow/corners.tcl
source flow/figures.tcl
source flow/scan_common.tcl
read_db $build/5_2_route.odb
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc constraints/mud_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set times {}
proc lap {part} {
  global started times
  set now [clock seconds]
  lappend times $part [expr {$now - $started}]
  puts "eco: $part took [expr {$now - $started}] s"
  set started $now
}

# setup and hold per corner, worst and total, in ps
proc slacks {} {
  set values {}
  foreach {corner side} {slow max slow min fast max fast min} {
    set scene [sta::find_scene $corner]
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  return $values
}

# extracted wires
# the placement estimate sets the source that the repairs use for the nets
# they change, and the spef then replaces it on every other net
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
file mkdir $build/reports
write_figures $build/reports/5_3_before_eco.txt
set before [slacks]

# netlist and placement before the eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the output pin or input port that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set old_nets {}
set old_drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set terms {}
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getName]
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getName] } else { lappend loads [$iterm getName] }
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] } else { lappend loads [$bterm getName] }
  }
  dict set old_nets [$net getName] [lsort $terms]
  foreach load $loads { dict set old_drivers $load $driver }
}
lap load

# hold by threshold swaps
# a cell swapped to a slower threshold keeps its layout and pins, so its wires
# stay and no net is routed again, where a hold buffer costs a route of its
# nets and a rule check. the register that launches the shortest path to an
# endpoint inside the margin is swapped, when it has a slower twin and keeps
# 40 ps of setup at SS on its outputs. L goes to R and SL to L, one step a
# round. the swaps come before the incremental global route starts, whose
# watch on changed cells dropped the wires of all 20 nets on the four
# registers swapped in a run after it.
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} { return $twin }
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} { return $twin }
  return ""
}
proc worst_setup_out {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_swaps 0
foreach round {1 2 3 4} {
  set swapped_now 0
  set seen {}
  # the launching registers are named before any swap, since a swap makes
  # the paths found before it invalid. the path's points are not used: asking
  # for them crashed OpenSTA in the first run of this stage.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 500 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    lappend candidates [list [get_full_name [get_cells -of_objects $start]]]
  }
  foreach names $candidates {
    foreach name $names {
      if {[dict exists $seen $name]} break
      set inst [get_cells $name]
      set twin [slower_twin [get_property $inst ref_name]]
      if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} continue
      if {[worst_setup_out $inst] < 40} continue
      dict set seen $name 1
      [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $twin]
      incr swapped_now
      break
    }
  }
  incr hold_swaps $swapped_now
  puts "hold swap round $round: $swapped_now cells"
  if {!$swapped_now} break
}
puts "hold swaps $hold_swaps"

# late port registers
# the project holds each port register within 30 ps of its clock's mean
# arrival, measured as the constraints' port budgets measure it. a clock
# buffer that drives a register more than 29 ps late is swapped to the
# faster threshold, one step, which keeps its layout and wires like the
# hold swaps. in the whole sign-off run of the fourth detailed route six
# LTF input registers on one leaf came 30.3 ps late at SS.
proc faster_twin {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} { return $twin }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return $twin }
  return ""
}
set port_limit 29.0
set port_swaps 0
set port_registers {}
source flow/port_registers.tcl
foreach pin [port_register_pins {ltf_* trig_* est_* rpt_* apb_* {scan_in[*] scan_out[*]}}] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set late_drivers {}
  dict for {pin pin_arrivals} $pins {
    set register [sta::get_full_name [$pin instance]]
    if {![dict exists $port_registers $register]} continue
    dict for {corner time} $pin_arrivals {
      if {($time - [dict get $means $corner]) * 1e12 <= $port_limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set late_drivers [[$iterm getInst] getName] $register }
      }
    }
  }
  dict for {name register} $late_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set twin [faster_twin $master]
    if {![string match BUF* $master] || $twin eq ""} {
      error "eco: $register is a late port register, and its clock driver $name ($master) has no faster twin"
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr port_swaps
    puts "late port register $register: its clock buffer $name goes from $master to $twin"
  }
}
puts "clock buffers swapped for late port registers: $port_swaps"

# slow clock pins at TT
# the typical-corner stage lists the leaf buffers whose pins pass its slew
# limit, each with its faster twin
set typical_swaps 0
set typical_buffers {}
set typical [open $build/reports/5_2_typical_slew.txt]
foreach line [split [read $typical] "\n"] {
  if {[lindex $line 0] eq "buffer"} { lappend typical_buffers [lindex $line 1] }
  if {[lindex $line 0] ne "swap"} continue
  lassign $line - name master twin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: the typical-corner stage names $name as $master, which the routed database does not hold"
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  incr typical_swaps
  puts "slow clock pins at TT: $name goes from $master to $twin"
}
close $typical
puts "clock buffers swapped for slew at TT: $typical_swaps"
set bare 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { incr bare }
}
puts "nets without wires after the swaps: $bare"
# the swaps are made outside the resizer, whose parasitics state they upset
# (EST-0104 in the next repair), so the estimate and the extracted wires,
# which the swaps leave as they were, are loaded again
if {$hold_swaps || $port_swaps || $typical_swaps} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_route.spef
  }
}

# repairs
# only sizing, threshold swaps and buffers: a pin swap or a clone would
# change the logic between routed pins, and buffer removal would take out
# the hold buffers of earlier stages. the incremental global route is not
# used by the route below, but without it insert_buffer crashed in the
# global router's watch on new connections (signal 11 in addDirtyNet).
global_route -start_incremental

# registers that the typical-corner stage gives a clock buffer of their own
set clock_buffers 0
foreach name $typical_buffers {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr clock_buffers
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_slew_$clock_buffers -net_name clknet_slew_$clock_buffers
  puts "slow clock pins at TT: $name gets the buffer clkbuf_slew_$clock_buffers"
}

set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set slew_before [sta::max_slew_violation_count]
repair_timing -setup {*}$moves

# hold at both corners
# the macros' 50 ps of input hold is in their liberty, so 5 ps on top is
# enough for the step from the estimates of new wires to their extraction.
# the margin guards new wires only: on the extracted wires that the swaps
# leave, a positive hold slack is final, and a buffer or delay cell for it
# would start a route (in the clean rebuild of 069d91e two hold buffers for
# endpoints at +3.8 ps had the router of the whole die at 377 markers after
# 12 minutes of its first pass). so buffers and delay cells are added only
# when hold is negative at SS or FF after the swaps.
set after_swaps [slacks]
set hold_negative [expr {[lindex $after_swaps 2] < 0 || [lindex $after_swaps 6] < 0}]
puts "hold after the swaps, ps (worst at SS and FF): [lindex $after_swaps 2] [lindex $after_swaps 6]; buffers allowed: $hold_negative"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {$hold_negative} {
  free_lockup_latches 1
  repair_timing -hold -hold_margin 5 {*}$moves
  free_lockup_latches 0
}

# endpoints the hold repair leaves
# the repair takes back a buffer when its driver's slew rises by a fifth,
# which a split net does here as its extracted parasitics give way to an
# estimate (21 buffers kept for 82 endpoints in the trial). a delay cell goes
# in front of each endpoint still inside the margin, one a round, while setup
# at SS keeps 40 ps for it. it is placed at the pin, since a macro's origin
# lies up to 40 um from its input pins.
set delay_cells 0
# a test names endpoints in ECO_TEST_DELAY_PINS to force delay cells, and a route, on a database that needs none
set test_ends [expr {[info exists ::env(ECO_TEST_DELAY_PINS)] ? $::env(ECO_TEST_DELAY_PINS) : {}}]
foreach round [expr {$hold_negative || [llength $test_ends] ? {1 2 3 4 5 6} : {}}] {
  set ends $test_ends
  set test_ends {}
  if {$hold_negative} {
    foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 500 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  set added 0
  foreach end $ends {
    set pin [get_pins $end]
    if {[get_property [find_timing_paths -path_delay max -scenes slow -to $pin] slack] < 40} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr delay_cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$delay_cells -net_name hold_eco_net_$delay_cells
    incr added
  }
  puts "delay cell round $round: $added endpoints"
  if {!$added} break
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# slew, only if the repairs broke it
set slew_after [sta::max_slew_violation_count]
puts "slew violations: $slew_before before the repairs, $slew_after after"
if {$slew_after > $slew_before} {
  repair_design
}
set repaired [slacks]
puts "slack after the repairs, ps (setup and hold at SS, then at FF, each worst and total): $repaired"
lap repair

# a pass that makes hold worse at either corner is refused: the faster
# cells of the setup repair can eat hold that the hold repair then fails
# to win back, and the stage stops before any wire is touched
proc hold_worse {old new} {
  foreach index {2 3 6 7} {
    if {[lindex $new $index] < [lindex $old $index] - 0.05} { return 1 }
  }
  return 0
}
if {[hold_worse $before $repaired]} {
  error "eco: hold worse after the repairs (before [lrange $before 6 7], after [lrange $repaired 6 7] ps at FF)"
}

# legal places for new and resized cells
# every other cell is locked, so that its pins stay under their wires
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# the sizer may trade a delay cell for a buffer, or a clock inverter for a
# plain one, so those count as one function
proc function {master} {
  regexp {^(.*?)(x[0-9]*p?[0-9]+f?)?$} [footprint $master] -> base
  regsub {^(BUF|HB[0-9])$} $base buffer base
  regsub {^(INV|CKINVDC)$} $base inverter base
  return $base
}
set db [ord::get_db]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} continue
  set old [$db findMaster [lindex [dict get $old_cells $name] 0]]
  if {[$old getWidth] != [[$inst getMaster] getWidth]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lap legalise

# allowed changes
# every old cell stays, with its function and, unless resized, its place.
# new cells are buffers only, and every old load must still be driven by
# its old driver, through new buffers alone.
set resized 0
set swapped 0
set moved {}
foreach {name old} $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: $name was removed" }
  lassign $old master x y orient
  set now [[$inst getMaster] getName]
  if {[function $master] ne [function $now]} { error "eco: $name changed from $master to $now" }
  if {[footprint $master] ne [footprint $now]} {
    incr resized
    dict set moved $name 1
  } elseif {$master ne $now} {
    incr swapped
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    if {[footprint $master] eq [footprint $now]} { error "eco: $name moved" }
    dict set moved $name 1
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} { error "eco: new cell [$inst getName] is a $master" }
  incr buffers
}
dict for {load driver} $old_drivers {
  if {[string first / $load] < 0} {
    set net [[$block findBTerm $load] getNet]
  } else {
    set net [[$block findITerm $load] getNet]
  }
  set found ""
  while {$net ne "NULL"} {
    set term [driver_of $net]
    if {$term eq ""} break
    set found [$term getName]
    if {[string first / $found] < 0} break
    set inst [$term getInst]
    if {[dict exists $old_cells [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$found ne $driver} { error "eco: $load is driven by '$found', was '$driver'" }
}
puts "cells resized $resized, swapped to another threshold $swapped, buffers added $buffers"
lap check

# wires of changed nets
# a threshold swap keeps the layout of the cell, so its wires stay. the
# repairs themselves dropped the wires of every net they touched in the trial.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set terms {}
  set touched 0
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getName]
    if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1 }
  }
  foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
  set name [$net getName]
  if {!$touched && [dict exists $old_nets $name] && [lsort $terms] eq [dict get $old_nets $name]} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
global_route -end_incremental
set route_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { lappend route_nets [$net getName] }
}
set rerouted [llength $route_nets]
puts "nets to route: $rerouted, of which $destroyed had their wires destroyed here"
lap global_route

# route of the changed nets
# the functional eco's passes (flow/functional_eco/route_passes.sh) route
# them in a folder of their own, with every other wire held, and check each
# pass with the router's rule check over the box of the routed nets' cells
# against the routed database; markers between two nets that the route adds
# stop the stage. with no net to route nothing runs, and the routed database
# of the detailed route stands as it was.
set route_build $build/eco_route
file delete -force $route_build
set passes 0
if {$rerouted > 0} {
  file mkdir $route_build/logs $route_build/reports
  set channel [open $route_build/reports/eco_nets.txt w]
  puts $channel [join $route_nets \n]
  close $channel
  write_def $route_build/eco_place.def
  set ::env(ECO_THREADS) [ord::thread_count]
  if {[catch {exec flow/functional_eco/route_passes.sh $route_build $build/5_2_route.odb 2>@1} output]} {
    puts $output
    error "eco: the route of the $rerouted changed nets failed or left markers between two nets, see $route_build/logs and $route_build/reports"
  }
  puts $output
  regexp {clean after pass (\d)} $output -> passes
  source flow/eco_route/read_wires.tcl
} else {
  puts "eco: nothing changed, so no route"
}
global_connect

# opens
# only nets left without wires are counted. the disconnected flag that
# extraction sets marked 53,414 of 77,384 nets in a trial, though sign-off's
# lvs found no open in the same wires, so partial opens are left to lvs.
set opens {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} { lappend opens [$net getName] }
}
lap route

# the database is written before extraction, which drops the router's patches
write_db $build/5_3_eco.tmp.odb

# check of the written database
# the route's rule check is run again over its box, on the database that
# this stage writes, so that the read-back of the wires is checked too
set check "no route"
if {$rerouted > 0} {
  if {[catch {exec flow/eco_route/check.sh $route_build $build/5_3_eco.tmp.odb \
    $route_build/reports/eco_drc_base_$passes.rpt 2>@1} output]} {
    puts $output
    file delete $build/5_3_eco.tmp.odb
    error "eco: the rule check of the written database failed or found markers between two nets, see $route_build/reports"
  }
  puts $output
  regsub {^compare_drc: } [lindex [split [string trim $output] \n] end] {} check
  lap check_route
}

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
set routed [slacks]

lap extraction

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/5_3_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/5_3_hold.rpt
write_figures $build/reports/5_3_summary.txt

set report [open $build/reports/5_3_eco.txt w]
puts $report "cells resized $resized"
puts $report "cells swapped to another threshold $swapped, of which $hold_swaps for hold"
puts $report "buffers added $buffers"
puts $report "clock buffers swapped for late port registers $port_swaps"
puts $report "nets rerouted $rerouted"
puts $report "route passes $passes"
puts $report "rule check over the route's box: $check"
puts $report "open nets [llength $opens] [lrange $opens 0 19]"
puts $report ""
puts $report [format "%-18s %9s %9s %9s" "slack (ps)" before repaired routed]
set index 0
foreach {corner side} {SS setup SS hold FF setup FF hold} {
  foreach kind {worst total} {
    puts $report [format "%-18s %9.1f %9.1f %9.1f" "$side $corner $kind" \
      [lindex $before $index] [lindex $repaired $index] [lindex $routed $index]]
    incr index
  }
}
puts $report ""
puts $report "run time (s)"
foreach {part seconds} $times {
  puts $report [format "%-18s %9d" $part $seconds]
}
close $report

# verdict
set refused {}
if {[llength $opens]} { lappend refused "[llength $opens] open nets" }
# the route moves the coupling of neighbouring nets, which shifted hold by a
# few tenths of a ps on paths that the stage did not touch, so the routed
# result is refused only for a negative hold or one more than 1 ps worse
proc hold_lost {old new} {
  foreach index {2 6} {
    if {[lindex $new $index] < 0 || [lindex $new $index] < [lindex $old $index] - 1.0} { return 1 }
  }
  foreach index {3 7} {
    if {[lindex $new $index] < 0} { return 1 }
  }
  return 0
}
if {[hold_lost $before $routed]} { lappend refused "hold lost after routing" }
if {[llength $refused]} {
  file delete $build/5_3_eco.tmp.odb
  puts "eco: refused, [join $refused {, and }]"
  exit 1
}
file rename -force $build/5_3_eco.tmp.odb $build/5_3_eco.odb
