source flow/corners.tcl
read_db $build/5_2_route.odb
source $platform/setRC.tcl

# parasitics of the routed wires for the eco stage. extraction drops the
# router's patches from the database in memory, so this session writes only
# the spef, and the eco stage edits the routed database read afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
