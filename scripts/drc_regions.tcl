# where the detailed router's markers sit: by rule and layer, by region of the
# floorplan, and the densest 20 um tiles
# usage: DB=build/mud/5_1_grt.odb RPT=build/mud/reports/5_2_route_drc.rpt \
#          openroad -no_init -exit scripts/drc_regions.tcl
# a line of the report that is not understood, or a report with no marker,
# stops the script with an error, so that an unread report never reads as
# clean.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# macros and the notch, in um
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
if {![llength $macros]} { error "drc_regions: no macro in $::env(DB)" }
# the notch is the north-east corner that no row covers: rows that reach the
# east side end below it, and rows above it end at its west edge
set notch_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] >= [$die xMax] - 5 * $dbu} {
    set notch_y [expr {max($notch_y, double([$box yMax]) / $dbu)}]
  }
}
set notch_x 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {double([$box yMin]) / $dbu >= $notch_y} {
    set notch_x [expr {max($notch_x, double([$box xMax]) / $dbu)}]
  }
}
puts "notch from x $notch_x um and y $notch_y um"

# cells by row and by 1 um column, to name the cell under each marker
proc family {master} {
  regsub {_ASAP7_75t_.*$} $master {} master
  regsub {x[0-9p]+f?$} $master {} master
  return $master
}
set grid {}
set population {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / [$master getHeight]}]
  for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
    dict lappend grid "$row $x" [list [$box xMin] [$box xMax] [family [$master getName]]]
  }
  dict incr population [family [$master getName]]
}
set height [[[lindex [$block getRows] 0] getSite] getHeight]
proc cell_under {x y} {
  global grid dbu height
  set x [expr {round($x * $dbu)}]
  set key "[expr {round($y * $dbu) / $height}] [expr {$x / $dbu}]"
  if {![dict exists $grid $key]} { return "(none)" }
  foreach cell [dict get $grid $key] {
    lassign $cell x0 x1 name
    if {$x >= $x0 && $x <= $x1} { return $name }
  }
  return "(none)"
}

proc region {x y} {
  global macros die_x die_y notch_x notch_y
  # pin edges: the die's sides and the two notch edges
  if {$x < 3 || $y < 3 || $x > $die_x - 3 || $y > $die_y - 3} { return "outer edge" }
  if {($x > $notch_x - 3 && $y > $notch_y) || ($y > $notch_y - 3 && $x > $notch_x)} { return "notch edge" }
  foreach m $macros {
    lassign $m x0 y0 x1 y1
    if {$x > $x0 - 2 && $x < $x1 + 2 && $y > $y0 - 2 && $y < $y1 + 2} {
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return "over a macro" }
      return "macro edge"
    }
  }
  # a channel lies between two macros of one bank
  foreach a $macros {
    foreach b $macros {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$ax1 < $bx0 && $x > $ax1 && $x < $bx0 && $y > max($ay0, $by0) && $y < min($ay1, $by1)} {
        return "channel"
      }
    }
  }
  return "cell area"
}

set file [open $::env(RPT)]
set markers 0
set type ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} continue
  if {[regexp {^\s*srcs:} $line]} continue
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
    if {$type eq ""} { error "drc_regions: box without a violation type: $line" }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set where [region $x $y]
    dict incr by_rule "$type $layer"
    dict incr by_region $where
    dict incr by_region_layer "$where $layer"
    if {$layer in {M1 M2 M3}} { dict incr by_cell [cell_under $x $y] }
    dict incr tiles "[expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]"
    incr markers
    set type ""
    continue
  }
  error "drc_regions: line not understood: $line"
}
close $file
if {!$markers} { error "drc_regions: no marker in $::env(RPT)" }

puts "markers $markers"
puts "\nby rule and layer"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_rule] {
  puts [format "  %-28s %6d" $key $count]
}
puts "\nby region"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_region] {
  puts [format "  %-28s %6d  %5.1f%%" $key $count [expr {100.0 * $count / $markers}]]
}
puts "\nby region and layer"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_region_layer] {
  puts [format "  %-28s %6d" $key $count]
}
puts "\ncell under the M1 to M3 markers, by family (markers, cells of the family, markers per 100 cells)"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_cell] 0 29] {
  set cells [expr {[dict exists $population $key] ? [dict get $population $key] : 0}]
  puts [format "  %-12s %6d %7d %7s" $key $count $cells [expr {$cells ? [format %.1f [expr {100.0 * $count / $cells}]] : "-"}]]
}
puts "\ndensest 20 um tiles (south-west corner, um)"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 29] {
  puts [format "  %-28s %6d" $key $count]
}
