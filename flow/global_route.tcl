source flow/corners.tcl
source flow/figures.tcl
source flow/scan_common.tcl
read_db $build/4_1_cts.odb
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc constraints/mud_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

# global route
# the run is kept with its overflow, so that the map can be read before any
# detailed route is tried
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry the cells' pins and their access, and the first detailed
# route stopped mostly on them, so they are offered less: a trial on this
# floorplan moved a quarter of the M3 demand up to M4 with no overflow
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_placement_padding -global -right 1
file mkdir $build/reports
file delete {*}[glob -nocomplain $build/reports/5_1_congestion*]
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_1_congestion.rpt

# overflow map
# the heat map is filled only where the gui runs, and only by the first full
# route, so it is drawn there before the repairs. the overflow itself is
# judged from the router's congestion reports, which are written only when
# some remains.
set map [file normalize $build/reports/5_1_congestion.csv]
set picture [file normalize $build/5_1_congestion.png]
gui::show "gui::dump_heatmap Routing $map
  save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $picture" false

# repair on global routes
# the wires of the global routes replace the placement estimates, so slew,
# setup and hold are repaired again, each followed by an incremental route

# slew margin
# extracted slews on scan links ran 10 to 25% over these estimates, and the
# whole sign-off run found SI pins over the limit behind x1 flops. scan flops
# may be sized up here, since every flop is one already.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells SDF*]
repair_design -slew_margin 25 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# scan links inside one clock gate are held to 5 ps, as at the tree stage
free_lockup_latches 1
repair_timing -hold -hold_margin 5
set gate_links [gate_link_nets]
foreach net $gate_links { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin 10
foreach net $gate_links { $net setDoNotTouch 0 }
free_lockup_latches 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# slew after the hold buffers, which drive scan links and port paths
repair_design -slew_margin 25 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt
check_placement -verbose

# channel mouths
# each mouth is the soft blockage at a channel's exit and the 10 um beyond it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouths {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend mouths [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 10}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 10}]]
}
set cells {}
set csv [open $map]
gets $csv
while {[gets $csv line] >= 0} {
  lappend cells [split $line ,]
}
close $csv
set overflow 0
foreach report [glob -nocomplain $build/reports/5_1_congestion*.rpt] {
  if {[file size $report] > 0} {
    puts "global_route: overflow in $report"
    incr overflow
  }
}
set report [open $build/reports/5_1_mouths.txt w]
puts $report "mouth x0 y0 x1 y1 worst_pct mean_pct"
set index 0
foreach mouth $mouths {
  lassign $mouth x0 y0 x1 y1
  set worst 0
  set sum 0
  set count 0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1 value
    if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} continue
    set worst [expr {max($worst, $value)}]
    set sum [expr {$sum + $value}]
    incr count
  }
  puts $report [format "%d %.1f %.1f %.1f %.1f %.1f %.1f" $index $x0 $y0 $x1 $y1 $worst [expr {$count ? $sum / $count : 0}]]
  incr index
}
close $report

# timing on global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/5_1_setup.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 40 > $build/reports/5_1_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/reports/5_1_hold.rpt
write_figures $build/reports/5_1_summary.txt
set summary [open $build/reports/5_1_summary.txt a]
puts $summary "overflow $overflow"
close $summary

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
