# The top's placement check in the abutment trial, and what it sees of the L.
# TECH_LEF is the technology LEF, BLOCK_LEF the block's; LABEL names the pair
# in the report. Four placements are checked: the trial as it stands (the
# stand-in in the notch), the stand-in moved onto the block's lower arm, a
# standard cell inside the L, and a standard cell in the notch with the
# stand-in taken out. Each line of the report gives what check_placement said.
set platform $::env(FLOW_HOME)/platforms/asap7
set trial $::env(TRIAL)
set label $::env(LABEL)
read_lef $::env(TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_lef $trial/fft_standin.lef
read_def $trial/trial.def

set block [ord::get_db_block]
set report [open $trial/placement_$label.rpt w]
proc check {case} {
  global report trial label
  set log $trial/placement_${label}_[string map {" " _} $case].log
  if {[catch {check_placement -verbose -report_file_name $log} message]} {
    puts $report "placement $label: $case: check_placement failed ($message)"
  } else {
    puts $report "placement $label: $case: check_placement passed"
  }
}

check "stand-in in the notch"

set fft [$block findInst fft]
set origin [$fft getOrigin]
$fft setPlacementStatus PLACED
# (20, 20) um from the die's corner lies on the block's lower arm
$fft setOrigin 20000 20000
check "stand-in on the lower arm"
$fft setOrigin {*}$origin

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell [odb::dbInst_create $block $master probe]
$cell setPlacementStatus PLACED
# on a row site (0.054 x 0.27 um) at (21.6, 27) um, inside the lower arm
$cell setLocation [expr {54 * 400}] [expr {270 * 100}]
check "cell in the L"
# at (162, 189) um, inside the notch
$cell setLocation [expr {54 * 3000}] [expr {270 * 700}]
odb::dbInst_destroy $fft
check "cell in the notch, no stand-in"
close $report
