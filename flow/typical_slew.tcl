set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count 6

# typical corner alone
# sign-off judges clock-pin slew at TT, which the slow and fast corners of
# the other stages never see. a leaf whose pins pass the limit here gets its
# buffer's faster twin, chosen in this session and applied by the eco stage,
# which keeps the layout and the wires.
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2\[12\]*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/mud_func.sdc
read_spef $build/5_2_route.spef

# sign-off allows 60 ps on its own extraction, which this stage does not
# run, hence the margin
set limit 57.0

proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

# stronger buffers in the order tried: the faster thresholds of the same
# size first, since they keep the layout, then the larger sizes
proc stronger {master} {
  if {![regexp {^BUFx([0-9]+)f_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return {} }
  set list {}
  foreach step {4 6 12 16} {
    if {$step < $size} continue
    foreach faster {R L SL} {
      if {[lsearch {R L SL} $faster] < [lsearch {R L SL} $vt]} continue
      set twin BUFx${step}f_ASAP7_75t_$faster
      if {$twin ne $master} { lappend list $twin }
    }
  }
  return $list
}

proc register_slews {cell} {
  global sink_names
  set slews {}
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $sink_names $name]} { dict set slews $name [pin_slew $pin] }
  }
  return $slews
}

proc worst_of {slews} {
  set worst 0.0
  dict for {name slew} $slews { set worst [expr {max($worst, $slew)}] }
  return $worst
}

# register clock pins
# sign-off counts the pins of registers, latches and macros, not those of
# the clock gates
set sinks [all_registers -clock_pins]
set sink_names {}
foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }
set worst_pin ""
set worst 0.0
set drivers {}
foreach pin $sinks {
  set slew [pin_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $drivers $cell] || [dict get $drivers $cell] < $slew} { dict set drivers $cell $slew }
}
set out [open $build/reports/5_2_typical_slew.txt w]
puts $out "clock sinks [llength $sinks], worst slew at TT [format %.1f $worst] ps at $worst_pin, limit $limit ps"

# stronger drivers
# the driver that gives the lowest slew is kept, and the first that brings
# the registers under the limit ends the search. where none does, the wire
# itself is too long, as for a register on a trunk net, so each register
# over the limit gets a buffer of its own beside it.
dict for {cell slew} $drivers {
  set master [get_property [get_cells $cell] ref_name]
  set best $master
  set best_slew $slew
  foreach twin [stronger $master] {
    replace_cell [get_cells $cell] [get_lib_cells */$twin]
    set after [worst_of [register_slews $cell]]
    if {$after < $best_slew} {
      set best $twin
      set best_slew $after
    }
    if {$after <= $limit} break
  }
  replace_cell [get_cells $cell] [get_lib_cells */$best]
  if {$best_slew <= $limit} {
    puts $out "swap $cell $master $best [format %.1f $slew] [format %.1f $best_slew]"
    continue
  }
  replace_cell [get_cells $cell] [get_lib_cells */$master]
  dict for {pin pin_slew} [register_slews $cell] {
    if {$pin_slew > $limit} { puts $out "buffer $pin $cell [format %.1f $pin_slew]" }
  }
}
puts $out "drivers over the limit [dict size $drivers]"
close $out
