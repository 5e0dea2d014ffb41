source flow/corners.tcl
source flow/figures.tcl
source flow/branches.tcl
read_db $build/3_3_repair.odb
set_dont_use $::env(DONT_USE)
read_sdc constraints/mud_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# legal start
check_placement -verbose

# a free site on the right of each cell when detailed placement moves it,
# which spaces the M2 pins of neighbours apart for the router (first passes
# of earlier detailed routes stopped mostly on M2 end-of-line keep-outs)
set_placement_padding -global -right 1

# clock wires
# the platform estimates clock nets at 51 ohm/um, and the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# macros off the tree
# the tree builder would give the macros a tree of their own, balanced apart
# from the registers, so their clock pins are taken off their bank gate here
# and put back once the register tree stands
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

set dbu [$block getDbUnitsPerMicron]

# gates at their registers
# each clock gate is placed at the centre of the clock pins that it drives,
# the gates of registers first and then the gates of gates, so that it drives
# a short stub into the root of its own tree. an ICGx1 at the far end of its
# branch was slower at SS and faster at FF than the buffered branches. the
# gate goes to the sink nearest that centre, which is on a row. every
# gate becomes an lvt x4, which drives that stub or a few flops directly.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
proc sink_centre {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {!$count} { return "" }

  # the sink nearest the centre, which lies on a row and off the macros
  set cx [expr {$xs / $count}]
  set cy [expr {$ys / $count}]
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}
set gate_levels {{} {}}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set level 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set level 1 }
  }
  lset gate_levels $level [concat [lindex $gate_levels $level] [list $inst]]
}
foreach level {0 1} {
  foreach inst [lindex $gate_levels $level] {
    set centre [sink_centre [[$inst findITerm GCLK] getNet]]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
  }
}
detailed_placement
check_placement -verbose

# free flops on the root
set free_flops {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [string match ICG* [[$inst getMaster] getName]]} continue
  lappend free_flops [$inst getName]
}

# register tree
# one strong lvt buffer throughout, and clusters small enough for it to drive
# a leaf alone. dummy loads are left out, because every cell must serve the
# function. the builder's delay chains balance the gated branches: without
# them the register file and control branches came 250 ps ahead of the
# datapath, and balancing by taps and trim buffers left 110 ps of hold misses
# at FF before repair.
set leaf_buffer [expr {[info exists ::env(LEAF_BUFFER)] ? $::env(LEAF_BUFFER) : "BUFx6f_ASAP7_75t_L"}]
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer $leaf_buffer -dont_use_dummy_load -repair_clock_nets
report_cts

# long leaves
# the builder can leave a leaf whose registers lie in groups far apart: one
# leaf of the capture control gate drove four registers 83 um above it and
# six below, and reached 68.4 ps of slew at TT after routing, where sign-off
# allows 60 ps. wire slew grows with the square of the length, so a register
# clock pin more than 70 um from its leaf buffer is moved, with the far pins
# within 40 um of it, to the nearest leaf of the same gate within 70 um of
# their centre. where there is none, they go to a second leaf buffer halfway
# between the leaf buffer and their centre, fed from the leaf buffer's input
# so that its registers keep the leaf's depth. a repeater behind the leaf
# buffer clocked the four capture registers on such a leaf 47 ps after the
# mean, and a second leaf buffer on the parent net made the control gate's
# configuration registers 36 ps late.
set far_limit [expr {70 * $dbu}]
set group_limit [expr {40 * $dbu}]
set repeaters 0
source flow/scan_common.tcl
set leaf_nets {}
set leaf_gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set iterm [driver $net]
  if {$iterm eq "NULL" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { incr sinks }
  }
  if {!$sinks} continue
  lappend leaf_nets $net
  dict set leaf_gates $net [clock_gate_above $net]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} { lappend far [list $iterm $x $y] }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= $group_limit} { lappend group $entry } else { lappend rest $entry }
    }
    set far $rest
    set xs 0.0
    set ys 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set cx [expr {$xs / [llength $group]}]
    set cy [expr {$ys / [llength $group]}]

    # a leaf of the same gate near the group takes it, if there is one
    set gate [clock_gate_above $net]
    set nearest ""
    foreach leaf $leaf_nets {
      if {$leaf eq $net || [dict get $leaf_gates $leaf] ne $gate} continue
      lassign [[[driver $leaf] getInst] getLocation] lx ly
      set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$distance <= $far_limit && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $nearest
      }
      puts "leaf [$net getName]: [llength $group] register clock pins over 70 um from its buffer go to leaf [$nearest getName]"
      continue
    }

    incr repeaters
    set sibling [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_repeat_$repeaters]
    [$sibling findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    set sibling_net [odb::dbNet_create $block clknet_repeat_$repeaters]
    $sibling_net setSigType CLOCK
    [$sibling findITerm Y] connect $sibling_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $sibling_net
    }
    $sibling setLocation [expr {round(($dx + $cx) / 2.0)}] [expr {round(($dy + $cy) / 2.0)}]
    $sibling setPlacementStatus PLACED
    puts "leaf [$net getName]: [llength $group] register clock pins over 70 um from its buffer go to a second leaf buffer"
  }
}
puts "second leaf buffers: $repeaters"

# free flops on leaf buffers
# the passes below used to move each free flop of the root on its own, and
# in the first attempt of release 1.2 put all 23 of them on one delay chain
# tap, 14 to 42 um from its buffer: the farthest clock pin reached 60.03 ps
# of slew at TT after routing, where sign-off allows 60 ps. the free flops
# lie in two groups about 50 um apart, so each set of free flops within 25
# um of a first one gets a leaf buffer of its own at its centre, fed from
# that flop's leaf, and the passes move the buffer's input like a gate's.
set free_limit [expr {25 * $dbu}]
set free_buffers {}
set rest $free_flops
while {[llength $rest]} {
  lassign [[$block findInst [lindex $rest 0]] getLocation] fx fy
  set group {}
  set others {}
  foreach name $rest {
    lassign [[$block findInst $name] getLocation] x y
    if {abs($x - $fx) + abs($y - $fy) <= $free_limit} { lappend group $name } else { lappend others $name }
  }
  set rest $others
  set index [expr {[llength $free_buffers] + 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_free_$index]
  [$buffer findITerm A] connect [[[$block findInst [lindex $group 0]] findITerm CLK] getNet]
  set net [odb::dbNet_create $block clknet_free_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs 0.0
  set ys 0.0
  foreach name $group {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    lassign [[$block findInst $name] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  $buffer setLocation [expr {round($xs / [llength $group])}] [expr {round($ys / [llength $group])}]
  $buffer setPlacementStatus PLACED
  lappend free_buffers [$buffer getName]
  puts "free flops: [llength $group] on leaf buffer [$buffer getName]"
}
global_connect

# clock ports
# a strong buffer at each clock pin drives the wire to the root of the tree,
# so that the port's own driver sees one input and a short stub. it goes in
# after the builder, which builds no tree below a buffer that stands alone on
# the port's net.
foreach clock {clk pclk} {
  set box [[[$block findBTerm $clock] getBPins] getBBox]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $clock \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_root
}

# macros back on their bank gates
# each channel's pair gets one buffer beside its clock pins, at the top of
# the pin edges, so that the bank gate drives two short stubs
dict for {name net} $macro_clocks {
  [[$block findInst $name] findITerm clk] connect [$block findNet $net]
}
set dbu [$block getDbUnitsPerMicron]
foreach pair {0 2 4 6} {
  set pins {}
  set xs {}
  set ys {}
  foreach antenna [list $pair [expr {$pair + 1}]] {
    set macro [$block findInst "antenna\\\[$antenna\\\].buffer.memory"]
    set box [[$macro findITerm clk] getBBox]
    lappend pins [get_pins -of_objects [get_cells [$macro getName]] -filter "name == clk"]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set net [dict get $macro_clocks "antenna\\\[$pair\\\].buffer.memory"]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pins \
    -location [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [lindex $ys 0]] \
    -buffer_name macro_clock_buffer_$pair -net_name macro_clock_$pair
}

# bank gate drivers
# an icgx1 alone needs over 200 ps to reach the far pair of its bank, so a
# strong buffer beside each gate drives the two pair buffers
foreach gate {north_gate east_gate} {
  set inst [$block findInst $gate.icg]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[[$inst findITerm GCLK] getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${gate}_clock_buffer -net_name ${gate}_clock
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/mud_func.sdc
estimate_parasitics -placement
file mkdir $build/reports

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tree_taps {net} {
  set taps {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    # the free flops' own leaves are loads of the passes, not taps
    if {[string match clkbuf_free_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lappend taps $output [arrival [$inst getName]/Y]
    lappend taps {*}[tree_taps $output]
  }
  return $taps
}

# gates on their taps
# the builder's delay chains overshoot on the shallow branches: the capture,
# register and control gates clocked their registers 60 to 135 ps after the
# mean register. each gate is moved, deepest first, to the tap of its own
# source tree (the buffers below its parent gate or the root) that puts the
# mean of its registers at the mean of all, which the port budgets count
# from. the leaf buffers of the root's free flops go to the tap nearest
# that mean. the passes repeat until the tap loads settle.
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# register clock pins below a net, through buffers and gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $inst]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[is_clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pins {*}[registers_below $output] }
    } elseif {[$master isSequential]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the net driven by the parent gate or the port, above a clock pin's net
proc source_net {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# {net arrival x y} for the source net and each buffer output below it
proc source_taps {source} {
  set driver [driver_of $source]
  if {$driver eq ""} {
    set taps {}
  } else {
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set taps [list $source [arrival [$inst getName]/GCLK] $x $y]
  }
  foreach {net time} [tree_taps $source] {
    set inst [[driver_of $net] getInst]
    lassign [$inst getLocation] x y
    lappend taps $net $time $x $y
  }
  return $taps
}

# the clock's own net above any clock pin
proc root_net {net} {
  while 1 {
    set net [source_net $net]
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_of [source_net $net]]
    if {$driver eq ""} { return $depth }
    incr depth
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# the tap nearest a needed arrival. a micron of extra wire counts as 0.2 ps,
# so that a tap far off is taken only for a clearly better time. long stubs
# load the delay chains that other gates hang on, and the passes then swing.
proc nearest_tap {taps needed x y} {
  global dbu
  set best ""
  foreach {net time tx ty} $taps {
    set distance [expr {$tx eq "" ? 0 : (abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set cost [expr {abs($time - $needed) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_time $time
      set best_cost $cost
    }
  }
  return [list $best $best_time]
}

# arrival at the output that drives a clock net
proc tap_time {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return 0.0 }
  return [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc move_clock_pin {iterm net} {
  if {[$iterm getNet] eq $net} { return 0 }
  $iterm disconnect
  $iterm connect $net
  return 1
}

set gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  if {[$inst getName] in {north_gate.icg east_gate.icg}} continue
  if {[$inst findITerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
  if {[root_net [[$inst findITerm CLK] getNet]] ne [$block findNet clk]} continue
  dict lappend gates [gate_depth $inst] [$inst getName]
}
set registers [registers_below [$block findNet clk]]
set arrivals [lsort -real [lmap pin $registers {arrival $pin}]]
puts [format "registers of clk: %d, late arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $registers]]

# one level at a time, deepest first, so that a parent gate sees its
# children in place. a gate or flop within 8 ps of the mean stays.
set threshold 8
foreach pass {1 2 3 4 5 6} {
  set moved 0
  set worst 0.0
  set mean [mean_arrival $registers]
  foreach depth [lsort -decreasing -integer [dict keys $gates]] {
    set moves {}
    set tap_lists {}
    set loads {}
    foreach name [dict get $gates $depth] {
      set inst [$block findInst $name]
      set pins [registers_below [[$inst findITerm GCLK] getNet]]
      if {$pins eq ""} continue
      lappend loads [$inst findITerm CLK] [expr {[mean_arrival $pins] - $mean}]
    }
    if {$depth == 0} {
      foreach name $free_buffers {
        set inst [$block findInst $name]
        lappend loads [$inst findITerm A] \
          [expr {[mean_arrival [registers_below [[$inst findITerm Y] getNet]]] - $mean}]
      }
    }
    foreach {clock error} $loads {
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $threshold} continue
      set source [source_net [$clock getNet]]
      if {![dict exists $tap_lists [$source getName]]} {
        dict set tap_lists [$source getName] [source_taps $source]
      }
      lassign [[$clock getInst] getLocation] x y
      set needed [expr {[tap_time [$clock getNet]] - $error}]
      lassign [nearest_tap [dict get $tap_lists [$source getName]] $needed $x $y] net time
      # damping: a move must cut the error by the threshold, and from the
      # third pass on only errors over twice the threshold are moved, so that
      # tap loads that shift a few ps do not swing the gates back and forth
      if {abs($time - $needed) > abs($error) - $threshold} continue
      if {$pass >= 3 && abs($error) <= 2 * $threshold} continue
      lappend moves $clock $net
    }
    foreach {clock net} $moves {
      incr moved [move_clock_pin $clock $net]
    }
    estimate_parasitics -placement
  }
  set arrivals [lsort -real [lmap pin $registers {arrival $pin}]]
  puts [format "pass %d: worst group %.1f ps from the mean of %.1f ps, %d clock pins moved, late arrival %.1f to %.1f ps" \
    $pass $worst $mean $moved [lindex $arrivals 0] [lindex $arrivals end]]
  if {!$moved} break
}

# early stragglers
# a gate or free flop leaf with no later tap near it stays early. a buffer
# is put in front of its clock pin, beside it, as many times as it stays
# over 12 ps early. the buffer is a BUFx4f: the 29 BUFx12f that did this in
# the first attempt of release 1.2 took 0.2 mW at TT, each driving one pin.
set mean [mean_arrival $registers]
set trimmed 0
foreach round {1 2 3 4 5 6 7 8 9 10} {
  set late_pins {}
  foreach depth [dict keys $gates] {
    foreach name [dict get $gates $depth] {
      set inst [$block findInst $name]
      set pins [registers_below [[$inst findITerm GCLK] getNet]]
      if {$pins ne "" && [mean_arrival $pins] - $mean < -12} { lappend late_pins $name/CLK }
    }
  }
  foreach name $free_buffers {
    set pins [registers_below [[[$block findInst $name] findITerm Y] getNet]]
    if {[mean_arrival $pins] - $mean < -12} { lappend late_pins $name/A }
  }
  if {$late_pins eq ""} break
  foreach pin $late_pins {
    set inst [$block findInst [file dirname $pin]]
    lassign [$inst getLocation] x y
    incr trimmed
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_trim_$trimmed -net_name clknet_trim_$trimmed
  }
  estimate_parasitics -placement
}
puts "clock pins delayed by a buffer: $trimmed"

# bank gates on the register tree
# the builder leaves a bank gate among the root's sinks, balanced to the
# leaves, so that its macros are clocked about 200 ps after their registers
# and every macro input needs hold buffers. each gate is moved to the tap of
# the root tree that clocks its macros 50 ps before the mean register
# arrival, which covers the macros' 50 ps hold with the launch flop's own delay.
set taps [tree_taps [$block findNet clk]]
set target [expr {[mean_arrival $registers] - 50}]
foreach {gate antenna} {north_gate.icg 0 east_gate.icg 4} {
  set offset [expr {[arrival "antenna\\\[$antenna\\\].buffer.memory/clk"] - [arrival $gate/CLK]}]
  set needed [expr {$target - $offset}]
  set best ""
  foreach {net time} $taps {
    if {$best eq "" || abs($time - $needed) < abs($best_time - $needed)} {
      set best $net
      set best_time $time
    }
  }
  set iterm [[$block findInst $gate] findITerm CLK]
  $iterm disconnect
  $iterm connect $best
  puts [format "%s: macros %.1f ps after the gate, gate moved to %s at %.1f ps for a target of %.1f ps" \
    $gate $offset [$best getName] $best_time $needed]
}
estimate_parasitics -placement

# unloaded chains
# buffers of the tree that drive nothing after the moves are removed
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || ![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {$dead eq ""} break
  foreach inst $dead {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}
puts "unloaded clock buffers removed: $removed"
estimate_parasitics -placement

# small chain stages
# the builder makes its delay chains of the one buffer in its list, and the
# chains of the root toggle every cycle: in the first attempt of release 1.2
# the 118 chain buffers of clk took 1.13 mW of the 3.75 mW of clock power at
# TT. once the loads stand, a stage that drives only the next stage becomes
# a BUFx6f, which into the next stage's input gives about the delay of a
# BUFx12f for half its internal energy and half its input capacitance. on
# the second attempt's tree database this moved the registers by -4.8 to
# +1.8 ps and their offsets from the mean by -2.1 to +4.4 ps, where a
# BUFx4f moved the offsets by up to 25 ps. with every stage a BUFx4f from
# the start, the loads that the passes hung on the stages slowed the chains
# and the passes swung from 115 to 365 ps off the mean; every chain stage a
# BUFx6f at the end moved the offsets by up to 29 ps. the port gates are
# judged after this.
set stage_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set small_stages 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
  }
  if {[llength $loads] != 1 || ![string match delaybuf_* [lindex $loads 0]]} continue
  $inst swapMaster $stage_master
  incr small_stages
}
estimate_parasitics -placement
puts "chain stages on BUFx6f: $small_stages"

# port gates
# the passes and the edits after them can leave a gate of port registers off
# the mean, and the port budgets count from the mean: in the first attempt
# of release 1.2 the trigger registers below the control copy gate came 35
# ps late at SS after extraction, because the bank gates moved onto the
# taps after this step had judged them. so once the tree is final, each gate
# whose port registers lie more than 8 ps off the mean on average goes to
# its best tap, and back if that made it worse, in two rounds.
source flow/port_registers.tcl
set port_pins {}
foreach pin [port_register_pins {ltf_* trig_* est_* rpt_* apb_*}] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set driver [driver_of [source_net [$clock getNet]]]
  if {$driver ne "" && [is_gate [$driver getInst]]} {
    dict set port_pins [[$driver getInst] getName] "[$inst getName]/CLK" 1
  }
}
# gates of gates stay, since their move shifts the mean itself
set clk_gates [concat {*}[dict values $gates]]
set gates_of_gates [lmap inst [lindex $gate_levels 1] {$inst getName}]
foreach round {1 2} {
  dict for {name pins} $port_pins {
    if {$name ni $clk_gates || $name in $gates_of_gates} continue
    set pins [dict keys $pins]
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    set error [expr {[mean_arrival $pins] - [mean_arrival $registers]}]
    if {abs($error) <= $threshold} continue
    set old_net [$clock getNet]
    set source [source_net $old_net]
    lassign [$inst getLocation] x y
    set needed [expr {[tap_time $old_net] - $error}]
    lassign [nearest_tap [source_taps $source] $needed $x $y] net time
    if {abs($time - $needed) >= abs($error)} continue
    move_clock_pin $clock $net
    estimate_parasitics -placement
    set now [expr {[mean_arrival $pins] - [mean_arrival $registers]}]
    if {abs($now) >= abs($error)} {
      move_clock_pin $clock $old_net
      estimate_parasitics -placement
      puts [format "port gate %s: port registers %+.1f ps from the mean, kept, since its best tap gave %+.1f ps" $name $error $now]
    } else {
      puts [format "port gate %s: port registers %+.1f ps from the mean, moved to %s for %+.1f ps" $name $error [$net getName] $now]
    }
  }
}

# port gates early at the fast corner
# the tap moves above judge the slow corner. on the third attempt's tree the
# control copy gate's best tap left its 64 trigger registers 11 ps early on
# average at SS and up to 29.1 ps early at FF, where the port-register check
# allows 30 ps at both corners. so a gate whose port registers lie more than
# 20 ps off the mean at either corner, early at one of them, gets a BUFx4f
# in front of its clock pin, and keeps it only if that brings its worst
# register at the worse corner nearer the mean. the offsets are the
# sign-off's own measure, midway between early and late, as the
# port-register check reads them.
proc corner_offsets {pins means} {
  # the path iterators read the last timing update
  sta::worst_slack_cmd max
  set offsets {}
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      if {$clock ne "clk"} continue
      dict for {corner seconds} $corners {
        dict lappend offsets $corner [expr {($seconds - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  return $offsets
}
proc worst_offset {offsets} {
  set worst 0.0
  dict for {corner values} $offsets {
    foreach value $values { if {abs($value) > abs($worst)} { set worst $value } }
  }
  return $worst
}
set port_trims 0
lassign [::clock_arrival::measure clk] - - clk_means
dict for {name pins} $port_pins {
  if {$name ni $clk_gates || $name in $gates_of_gates} continue
  set pins [dict keys $pins]
  set offsets [corner_offsets $pins $clk_means]
  if {![dict size $offsets]} continue
  set before [worst_offset $offsets]
  set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $offsets]]]
  if {abs($before) <= 20 || $earliest >= -20} continue
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set old_net [$clock getNet]
  lassign [$inst getLocation] x y
  incr trimmed
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_trim_$trimmed -net_name clknet_trim_$trimmed
  estimate_parasitics -placement
  set after [worst_offset [corner_offsets $pins $clk_means]]
  if {abs($after) < abs($before)} {
    incr port_trims
    puts [format "port gate %s: worst port register %+.1f ps from the mean, %+.1f ps behind a trim buffer" $name $before $after]
  } else {
    set buffer [$block findInst clkbuf_trim_$trimmed]
    set new_net [[$buffer findITerm Y] getNet]
    $clock disconnect
    $clock connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    estimate_parasitics -placement
    puts [format "port gate %s: worst port register %+.1f ps from the mean, kept without a trim buffer, which gave %+.1f ps" $name $before $after]
  }
}
puts "port gates behind a trim buffer: $port_trims"

# late port leaves
# a gate's port registers can spread over its leaves: on the third
# attempt's tree the estimate output gate's registers lay at +9.1 ps on
# average at SS, but those on two of its leaves, 25 clock pins each and up
# to 48 um from their BUFx6f, at +18 to +24.8 ps. from the tree stage to
# extraction the late port registers of the first attempt moved another 6
# to 8 ps later, over the 30 ps check. a leaf whose port registers lie more
# than 18 ps late at SS gets a BUFx12f, and keeps it only if that brings its
# worst port register at the worse corner nearer the mean.
set strong_leaf [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_pins {}
dict for {name pins} $port_pins {
  foreach pin [dict keys $pins] {
    set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
    dict lappend leaf_pins [[$driver getInst] getName] $pin
  }
}
set strong_leaves 0
dict for {name pins} $leaf_pins {
  set offsets [corner_offsets $pins $clk_means]
  if {![dict size $offsets] || [tcl::mathfunc::max {*}[dict get $offsets slow]] <= 18} continue
  set before [worst_offset $offsets]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {$master eq $strong_leaf} continue
  $inst swapMaster $strong_leaf
  estimate_parasitics -placement
  set after [worst_offset [corner_offsets $pins $clk_means]]
  if {abs($after) < abs($before)} {
    incr strong_leaves
    puts [format "port leaf %s: worst port register %+.1f ps from the mean, %+.1f ps on a BUFx12f" $name $before $after]
  } else {
    $inst swapMaster $master
    estimate_parasitics -placement
    puts [format "port leaf %s: worst port register %+.1f ps from the mean, kept on [$master getName], since a BUFx12f gave %+.1f ps" $name $before $after]
  }
}
puts "port leaves on a BUFx12f: $strong_leaves"

# scan links by arrival
set flops [scan_flop_clocks]
source flow/scan_order.tcl
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency >> $build/reports/4_cts_skew.rpt
write_figures $build/reports/4_cts_before_repair.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/4_cts_tree_setup.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 300 > $build/reports/4_cts_tree_endpoints.rpt

# repair
# scan_en is held by case analysis in both modes, so the repair would leave
# its 10,556 pins on one net. it is freed for the rest of the flow, so that
# it is buffered like any other input.
unset_case_analysis [get_ports scan_en]
report_scan_links $build/reports/4_cts_scan_links_before_repair.txt
repair_design

# a run on a netlist that is known to miss may repair its worst endpoints
# alone (REPAIR_TNS=5), to keep the stage short
set tns_percent [expr {[info exists ::env(REPAIR_TNS)] ? $::env(REPAIR_TNS) : 100}]
repair_timing -setup -repair_tns $tns_percent

# hold at both corners
# the 15 ps margin covers the step from placement estimates to extracted
# parasitics, about 6 ps on this kit, and the detour of routed clock stubs.
# a scan link between two flops of one clock gate shares its clock path
# down to the gate, so that step moves its launch and capture alike, and on
# the routed database of release 1.1 such links kept 11 to 16 ps at FF
# without a delay cell (run record "Causes of the hold delay cells"). they
# are held to 5 ps, and kept out of the second pass by dont_touch.
# the HB delay cells are barred from synthesis as weak drivers, and are
# freed here only, where a slow cell is what the repair needs
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
free_lockup_latches 1
repair_timing -hold -hold_margin 5
set gate_links [gate_link_nets]
foreach net $gate_links { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin 15
foreach net $gate_links { $net setDoNotTouch 0 }
free_lockup_latches 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/4_cts_hold.rpt
set macros [get_cells -filter "ref_name == fakeram_256x128" *]
report_checks -path_delay min -scenes fast -through [get_pins -of_objects $macros -filter "direction == input"] \
  -group_path_count 8 -format full_clock_expanded -digits 1 > $build/reports/4_cts_macro_inputs.rpt
report_checks -path_delay max -scenes slow -from [get_pins -of_objects $macros -filter "name == clk"] \
  -group_path_count 8 -format full_clock_expanded -digits 1 > $build/reports/4_cts_macro_reads.rpt
report_clock_skew >> $build/reports/4_cts_skew.rpt
report_branches $build/reports/4_cts_branches.txt
report_scan_links $build/reports/4_cts_scan_links.txt
write_figures $build/reports/4_cts_summary.txt

write_db $build/4_1_cts.odb
