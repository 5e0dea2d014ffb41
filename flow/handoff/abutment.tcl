set platform $::env(FLOW_HOME)/platforms/asap7
set trial $::env(TRIAL)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
# the standard cell library for the rows' site
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_lef $trial/fft_standin.lef
read_def $trial/trial.def
source $platform/openRoad/make_tracks.tcl

set block [[ord::get_db_block] findInst block]
set origin [$block getOrigin]
set orientation [$block getOrient]

# routing
set_routing_layers -signal M1-M7
global_route -guide_file $trial/trial.guide -verbose
detailed_route -output_drc $trial/drc.rpt -verbose 1

# the block as placed
if {[$block getOrigin] ne $origin || [$block getOrient] ne $orientation} {
  error "the block moved from $origin $orientation"
}
write_db $trial/trial.odb

# the top's netlist for the top timing trial
write_verilog $trial/trial.v
