# Standard-cell utilization of the top's own regions on its final layout

set target 64
# Cells only grow after the floorplan (tree, repair and hold buffers), so a final figure under the
# target comes from the outline's rounding. At the planned outline the spine is about eleven rows,
# and rounding it up to whole rows costs at most one row in twelve, about 5 points.
set tolerance 5
set failed 0

proc fail {name text} {
  puts "FAIL $name: $text"
  incr ::failed
}

proc finish {} {
  exit [expr {$::failed > 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail input "$name is not set"
    finish
  }
  return $::env($name)
}

if {[catch {
  read_lef [setting TECH_LEF]
  foreach lef [setting SC_LEF] {
    read_lef $lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
  read_def [setting REGION_DEF]
} message]} {
  fail input "could not read the layout: $message"
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {value} {
  expr {double($value) / $::dbu / $::dbu}
}
proc um {value} {
  expr {double($value) / $::dbu}
}

set rows [$block getRows]
if {![llength $rows]} {
  fail input "no placement rows in [setting REGION_DEF]"
  finish
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]

# instances by kind: tiles, other macros (the SRAM), and standard cells without fill and decap

set tile_masters [setting REGION_TILES]
set tiles {}
set macros {}
set cells {}
set taps {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $tile_masters} {
    if {[$inst isPlaced]} {
      lappend tiles $inst
    }
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lappend cells $inst
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  }
}
if {![llength $tiles]} {
  fail input "no placed instance of [join $tile_masters {, }]"
  finish
}
if {$unplaced} {
  fail input "$unplaced standard cells are not placed"
  finish
}

# area of the instances' boxes inside a box
proc covered {insts left bottom right top} {
  set area 0
  foreach inst $insts {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    set dy [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + wide($dx) * $dy}]
    }
  }
  return [um2 $area]
}

# The tiles' rows: tiles whose heights overlap stand in one row, and a spine lies between each
# two neighbouring rows.
set bands {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $tiles] {
  set box [$inst getBBox]
  if {[llength $bands] && [$box yMin] < [lindex $bands end 1]} {
    lset bands end 1 [expr {max([lindex $bands end 1], [$box yMax])}]
  } else {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set west [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]

set regions {}
if {[llength $bands] < 2} {
  puts "spine: none, the tiles stand in one row"
}
for {set index 1} {$index < [llength $bands]} {incr index} {
  set name [expr {[llength $bands] == 2 ? "spine" : "spine$index"}]
  lappend regions $name [list [$core xMin] [lindex $bands $index-1 1] [$core xMax] [lindex $bands $index 0]]
}
if {$west - [$core xMin] < $site_width} {
  puts "west_column: none, the westmost tile stands at the core's west edge"
} else {
  lappend regions west_column [list [$core xMin] [$core yMin] $west [$core yMax]]
  if {[llength $bands] > 1} {
    puts "the spine runs over the core's width, so it crosses the west column"
  }
}

# one line a region: its area, the cells in it (taps among them) and the SRAM, and the
# utilization with the SRAM counted as used area and without it, over the area beside it
proc report {name area used tap_area sram_area} {
  set with [expr {$area > 0 ? 100.0 * ($used + $sram_area) / $area : 0.0}]
  set alone [expr {$area > $sram_area ? 100.0 * $used / ($area - $sram_area) : 0.0}]
  puts [format "%-12s area %9.1f um2  cells %8.1f um2 (taps %6.1f)  SRAM %6.1f um2  %5.1f%% with the SRAM  %5.1f%% without" \
    $name $area $used $tap_area $sram_area $with $alone]
  if {$with > 100 || $alone > 100} {
    fail utilization/$name "above 100%"
  }
  return $with
}

puts "cells counted by placed area, well taps included, fill and decap left out"
foreach {name box} $regions {
  lassign $box left bottom right top
  puts [format "%s: x %.3f to %.3f um, y %.3f to %.3f um" $name [um $left] [um $right] [um $bottom] [um $top]]
  report $name [um2 [expr {wide($right - $left) * ($top - $bottom)}]] [covered $cells {*}$box] \
    [covered $taps {*}$box] [covered $macros {*}$box]
}

set everything [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set top_area [expr {[um2 [expr {wide([$core dx]) * [$core dy]}]] - [covered $tiles {*}$everything]}]
puts [format "whole_top: the core less %d tiles" [llength $tiles]]
set whole [report whole_top $top_area [covered $cells {*}$everything] [covered $taps {*}$everything] \
  [covered $macros {*}$everything]]

set low [expr {$target - $tolerance}]
if {$whole < $low} {
  fail top_utilization [format "%.1f%% with the SRAM, at least %d%% (%d%% less %d)" $whole $low $target $tolerance]
} else {
  puts [format "PASS top_utilization: %.1f%% with the SRAM, at least %d%% (%d%% less %d)" $whole $low $target $tolerance]
}
finish
