# patches for markers that the detailed router leaves unreported
#
# the router ends with no marker of its own, but a whole-die check of the
# routed database can still find one where two nets' patches meet (the clean
# rebuild of 069d91e left one corner spacing on M2 between the metal
# patch of one net and a via of another). each row of
# flow/route_patches.csv adds one metal rectangle to one net. the router's
# own rule check is run on the row's box before the patch, where it must
# find a marker naming the net, and after it, where it must find none;
# anything else stops the stage, so a row left over from another route
# cannot pass unseen. the rule check keeps the design it read first, so
# the two checks are two runs of this script: PATCH_STEP=apply checks
# before and writes the patched database under a temporary name, and
# PATCH_STEP=check reads that, checks after and gives it its stage name.
set build $::env(BUILD)
set step $::env(PATCH_STEP)
if {$step ni {apply check}} { error "route_patch: PATCH_STEP is '$step', not apply or check" }
if {$step eq "apply"} {
  read_db $build/5_3_eco.odb
} else {
  read_db $build/5_4_patch.new.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build/reports
file mkdir $reports

# the rule check needs a gcell grid; the global route's is kept in the database
if {[$block getGCellGrid] eq "NULL"} { error "route_patch: the database has no gcell grid" }

# markers in a box: a list of {type nets} pairs, read from the report
proc markers_in {box file} {
  drt::check_drc -box $box -output_file $file -marker_name route_patch
  set found {}
  set type ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lappend found [list $type $sources]
    }
  }
  close $channel
  return $found
}

set channel [open flow/route_patches.csv]
set rows {}
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] < 13} { error "route_patch: short row: $line" }
  lappend rows $fields
}
close $channel
if {![llength $rows]} { error "route_patch: flow/route_patches.csv has no row" }

set index 0
foreach row $rows {
  incr index
  lassign $row name layer_name x y dx1 dy1 dx2 dy2 bx1 by1 bx2 by2
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_patch: row $index: no net $name" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "route_patch: row $index: net $name has no wires" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "route_patch: row $index: no layer $layer_name" }
  set box [list $bx1 $by1 $bx2 $by2]

  if {$step eq "apply"} {
    set before [markers_in $box $reports/5_4_patch_${index}_before.rpt]
    set named 0
    foreach marker $before {
      if {[string first "net:$name " "[lindex $marker 1] "] >= 0} { incr named }
    }
    if {!$named} {
      error "route_patch: row $index: no marker names $name in its box before the patch ($before)"
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $dx1 $dy1 $dx2 $dy2
    $encoder end
    puts "route_patch: row $index, $name on $layer_name: [llength $before] markers in the box before the patch"
  } else {
    set after [markers_in $box $reports/5_4_patch_${index}_after.rpt]
    if {[llength $after]} {
      error "route_patch: row $index: [llength $after] markers in its box after the patch ($after)"
    }
    puts "route_patch: row $index, $name on $layer_name: no marker in the box after the patch"
  }
}
if {$step eq "apply"} {
  puts "route_patch: [llength $rows] patches applied"
  write_db $build/5_4_patch.new.odb
} else {
  puts "route_patch: [llength $rows] patches checked"
  file rename -force $build/5_4_patch.new.odb $build/5_4_patch.odb
}
