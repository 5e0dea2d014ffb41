# long clock leaves, for flow/cts.tcl right after clock_tree_synthesis
# (it uses the block and dbu that cts.tcl sets). not yet sourced by the
# flow: it was tried at clock tree and global route only, see the clock slew
# trial in runs/cts_slew.rst.
#
# the builder can leave a leaf whose registers lie in groups far apart: one
# leaf of the capture control gate drove four registers 83 um above it and
# six below, and reached 68.4 ps of slew at TT after routing, where sign-off
# allows 60 ps. wire slew grows with the square of the length, so a register
# clock pin more than 70 um from its leaf buffer is moved, with the far pins
# within 40 um of it, to a repeater of the tree's buffer halfway between the
# leaf buffer and their centre. the gate tap moves that follow in cts.tcl
# then see the repeater's delay.
set far_limit [expr {70 * $dbu}]
set group_limit [expr {40 * $dbu}]
set repeaters 0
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
    set pins {}
    foreach entry $group {
      lassign $entry iterm x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      lappend pins [get_pins [$iterm getName]]
    }
    set cx [expr {$xs / [llength $group]}]
    set cy [expr {$ys / [llength $group]}]
    incr repeaters
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
      -buffer_name clkbuf_repeat_$repeaters -net_name clknet_repeat_$repeaters
    puts "leaf [$net getName]: [llength $group] register clock pins over 70 um from its buffer go to a repeater"
  }
}
puts "leaf repeaters: $repeaters"
