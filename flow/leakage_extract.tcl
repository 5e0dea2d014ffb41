source flow/corners.tcl
read_db $build/5_3_eco.odb
source $platform/setRC.tcl

# parasitics of the post-route database for the leakage stage, written in a
# session of its own for the same reason as the ECO stage's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
