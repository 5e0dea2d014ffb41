set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set_thread_count 4

# lef and liberty, as the integrator links them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff/mud.lef
if {[[ord::get_db] findMaster mud] eq "NULL"} {
  error "$handoff/mud.lef holds no macro mud"
}
set libraries [lsort [glob $handoff/mud_*_{early,late}.lib]]
if {[llength $libraries] != 4} {
  error "an early and a late model at SS and FF expected, found $libraries"
}
foreach library $libraries {
  set name [file rootname [file tail $library]]
  read_liberty $library
  set pins [llength [get_lib_pins $name/mud/*]]
  set arcs [llength [[get_lib_cells $name/mud] timing_arc_sets]]
  puts "readback: $name with $pins pins and $arcs arc sets"
  if {!$pins || !$arcs} {
    error "$library has no pins or no arcs"
  }
}
read_verilog $handoff/reports/mud_top.v
link_design mud_top
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports ltf_tvalid]
set_output_delay -clock clk 0 [get_ports est_tvalid]
set paths [find_timing_paths -path_delay max -group_path_count 2]
if {[llength $paths] < 2} {
  error "mud_top has no timed path through the model"
}
puts "readback: mud_top links the model and times [llength $paths] paths through it"
