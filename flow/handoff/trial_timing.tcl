# The top timing trial: the abutment trial's top netlist, timed with one top
# constraint (flow/handoff/write_top_sdc.py, the LTF budgets at the FFT
# stand-in's pins) once with the block's models and once with the block's
# netlist and parasitics. One view and one corner a session. The worst setup
# and hold slack of each interface go to a table for
# flow/handoff/trial_compare.py.
#
# The top's own wires are left out of both views. Every top net ends on a
# block pin, and OpenSTA annotates a net that crosses the block's edge only
# from a SPEF of the top: the block's SPEF, read with -path, left the wire of
# all 702 port nets out of the flat view (report_parasitic_annotation; 9.9 fF
# of wire on rpt_ready), and its input hold at FF came out 11.3 ps below the
# models'. The flat view therefore also reads the block's port nets written
# as nets of the top (flow/handoff/port_nets.py).
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set trial $::env(TRIAL)
set process $::env(PROCESS)
set corner [string tolower $process]
set view $::env(VIEW)

foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${process}_nldm_2\[12\]*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $trial/fft_standin.lib
if {$view eq "flat"} {
  read_verilog $handoff/mud.v
  read_verilog $trial/trial.v
  link_design trial
  read_spef -path block $handoff/mud_$corner.spef
  read_spef $trial/port_nets_$corner.spef
  # every driver's net is annotated whole, or the flat view is not the block
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "trial: the flat view's parasitics are incomplete"
  }
} else {
  read_liberty -min $handoff/mud_${corner}_early.lib
  read_liberty -max $handoff/mud_${corner}_late.lib
  read_verilog $trial/trial.v
  link_design trial
}
sta::set_crpr_enabled 1
source $trial/top_$corner.sdc
if {$view ne "flat"} {
  # the models carry the block's variation
  set_timing_derate -early 1.0 -cell_delay [get_cells block]
  set_timing_derate -late 1.0 -cell_delay [get_cells block]
}

# the interfaces' ends at the top: its ports and the stand-in's pins
set interfaces {ltf_ LTF trig_ sideband est_ estimates rpt_ report apb_ APB scan_ scan rst_n reset presetn reset}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set worst {}
foreach object [concat [all_inputs] [all_outputs] [get_pins fft/*]] {
  set name [get_full_name $object]
  if {$name in $clock_ports} {
    continue
  }
  # ports held by case analysis carry no path
  if {[sta::object_type $object] eq "Port" && [sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
    continue
  }
  set group ""
  foreach {prefix label} $interfaces {
    if {[string match $prefix* [file tail $name]]} {
      set group $label
    }
  }
  if {$group eq ""} {
    error "trial: $name belongs to no interface"
  }
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $object $property]
    if {abs($slack) > 1e20} {
      continue
    }
    if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
      dict set worst $group $check [list $slack $name]
    }
  }
}
set out [open $trial/timing_${view}_$corner.txt w]
puts $out "# interface check worst_slack_ps object, $view at $process"
dict for {group checks} $worst {
  dict for {check figure} $checks {
    puts $out [format "%s %s %.3f %s" $group $check {*}$figure]
  }
}
close $out
puts "trial: $view at $process, [dict size $worst] interfaces"
