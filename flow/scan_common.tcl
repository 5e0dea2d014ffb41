proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# follow a net back through buffers, inverters and clock gates to the flop or
# port that drives it, and return that flop's instance or the port's name
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# flops by clock
proc scan_flop_clocks {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops $inst [source_of [[$inst findITerm CLK] getNet]]
    }
  }
  return $flops
}

# a synchronizer's first stage takes a reset pin or a flop of the other clock.
# no chain may end on one, because its output would leave the block unsynchronized.
proc first_stage {inst} {
  global flops
  set from [source_of [[$inst findITerm D] getNet]]
  if {$from in {rst_n presetn}} {
    return 1
  }
  return [expr {[dict exists $flops $from] && [dict get $flops $from] ne [dict get $flops $inst]}]
}


# the clock gate above a clock net, through the tree's buffers, or the root
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return root }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return root }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# scan links whose two flops hang below one clock gate. they share the
# clock path down to that gate, so a change of wires moves launch and
# capture alike.
proc gate_link_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set launch [driver $net]
    if {$launch eq "NULL" || ![string match SDFH* [[[$launch getInst] getMaster] getName]]} continue
    set launch_clock [[[$launch getInst] findITerm CLK] getNet]
    set capture_clock [[$inst findITerm CLK] getNet]
    if {$launch_clock eq $capture_clock || [clock_gate_above $launch_clock] eq [clock_gate_above $capture_clock]} {
      lappend nets $net
    }
  }
  return $nets
}

# lockup latches in a hold repair
# the lockup latches are dont_touch, so that no repair sizes them off
# DLLx1_ASAP7_75t_L, the cell that the scan shift simulation models. a hold
# repair leaves the pins of a dont_touch cell out of the loads it may
# delay, and one that had to delay the D pin of a latch stopped with
# RSZ-3009 (no loads specified) in the tree stage of release 1.2's third
# attempt. so for a hold repair the latches are freed and every other latch
# cell is barred instead (and stays barred), then marked again.
proc free_lockup_latches {free} {
  if {$free} {
    set_dont_use [get_lib_cells -quiet {DLLx2_* DLLx3_* DLLx1_ASAP7_75t_R DLLx1_ASAP7_75t_SL DHL*}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup* [$inst getName]]} { $inst setDoNotTouch [expr {$free ? 0 : 1}] }
  }
}
