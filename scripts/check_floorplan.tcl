# Floorplan targets of a placed level, on its DEF and the flow's settings

set level $::env(CHECK_LEVEL)
set passed 0
set failed 0

proc item {ok name text} {
  if {$ok} {
    puts "PASS $name: $text"
    incr ::passed
  } else {
    puts "FAIL $name: $text"
    incr ::failed
  }
}

# the first few names of a list, for a message
proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? {, ...} : {}}])"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# A setting or a file that can't be read fails the check.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item 0 settings "$name is not set"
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
  read_def [setting CHECK_DEF]
} message]} {
  item 0 read "could not read the layout: $message"
  finish
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# targets of the plan, by level: the tile's utilization counts over its core, the top's over the
# spine and the west column, whose sizes are the least that tracks and the SRAM allow, so their
# utilization is at most the target
switch $level {
  nneq_tile {
    set target_utilization 70
    set top_layer M6
    set supply_layer M6
    set pin_edges {* north}
  }
  nneq {
    set target_utilization 64
    set top_layer M7
    set supply_layer M9
    set pin_edges {smp_* south fec_* north cfg_* west fab_* west * any}
    set pin_layers {smp_* M7 fec_* M7}
    set block_layer M6
    set max_channel 10
    set reserved_layer M7
    set reserved_step 3
  }
  default {
    item 0 level "no floorplan targets for level $level"
    finish
  }
}
set tolerance 8
set tap_distance 30

# The top's own check is also seen to fail: with CHECK_BREAK it first moves a sample pin to the
# north edge and lays a supply wire on a reserved M7 track.
if {[info exists ::env(CHECK_BREAK)] && $level eq "nneq"} {
  set bterm [$block findBTerm {smp_data[0]}]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  place_pin -pin_name {smp_data[0]} -layer [[$box getTechLayer] getName] \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {[$die yMax] - [$box getDY] / 2}]]] \
    -pin_size [list [um [$box getDX]] [um [$box getDY]]]
  set layer [$tech findLayer $reserved_layer]
  set x [lindex [[$block findTrackGrid $layer] getGridX] [expr {10 * $reserved_step}]]
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire $layer [expr {$x - [$layer getWidth] / 2}] [$die yMin] \
    [expr {$x + [$layer getWidth] / 2}] [expr {[$die yMin] + 1000}] STRIPE
  puts "broken on purpose: smp_data\[0\] on the north edge, a VDD wire on a reserved $reserved_layer track"
}

# settings of the flow

set utilization_setting [setting CORE_UTILIZATION]
item [expr {$utilization_setting == $target_utilization}] settings/utilization \
  "CORE_UTILIZATION is $utilization_setting%, the target is $target_utilization%"
set layer_setting [setting MAX_ROUTING_LAYER]
item [expr {$layer_setting eq $top_layer}] settings/top_layer \
  "MAX_ROUTING_LAYER is $layer_setting, the target is $top_layer"
set supply_setting [setting PDN_PIN_LAYER]
item [expr {$supply_setting eq $supply_layer}] settings/supply_layer \
  "PDN_PIN_LAYER is $supply_setting, the target is $supply_layer"

# utilization: standard cells and taps over the core, and in each placement region

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "nneq_tile"} {
  item [expr {abs($utilization - $target_utilization) <= $tolerance}] utilization/core \
    [format "%.1f%% of %.1f um2, the target is %d +/- %d%%" $utilization $core_area $target_utilization $tolerance]
}
item [expr {$unplaced == 0}] placed "$unplaced instances are not placed"

foreach region [$block getRegions] {
  set area 0.0
  set used 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set used [expr {$used + [um [$bbox getDX]] * [um [$bbox getDY]]}]
      }
    }
  }
  set members [$region getRegionInsts]
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
  }
  set outside 0
  foreach inst $members {
    set bbox [$inst getBBox]
    set inside 0
    foreach box [$region getBoundaries] {
      if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  set share [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]
  item [expr {$area > 0 && [llength $members] > 0 && $share <= 100.0 && $outside == 0}] \
    utilization/[$region getName] \
    [format "%.1f%% of %.1f um2, %d of its %d cells outside it" $share $area $outside [llength $members]]
}

# pins: every signal pin on its edge (the tile's all on the one that faces the spine), supply pins
# on their layer
proc by_name {table name} {
  foreach {pattern value} $table {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

set wrong_edge {}
set wrong_layer {}
set too_high {}
set signal_pins 0
set supply_pins 0
set wrong_supply {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          lappend wrong_supply "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      if {[level_of $layer] > [level_of $top_layer]} {
        lappend too_high "[$bterm getName] on $layer"
      }
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      set edge [by_name $pin_edges [$bterm getName]]
      if {[llength $edges] != 1 || ($edges ne $edge && $edge ne "any")} {
        lappend wrong_edge "[$bterm getName] ([expr {[llength $edges] ? [join $edges ,] : {inside}}])"
      }
      if {[info exists pin_layers]} {
        set wanted [by_name $pin_layers [$bterm getName]]
        if {$wanted ne "" && $layer ne $wanted} {
          lappend wrong_layer "[$bterm getName] on $layer"
        }
      }
    }
  }
}
item [expr {$signal_pins > 0 && ![llength $wrong_edge]}] pins/edge \
  "$signal_pins signal pins, [llength $wrong_edge] not on their edge ([join $pin_edges { }])[examples $wrong_edge]"
if {[info exists pin_layers]} {
  item [expr {![llength $wrong_layer]}] pins/layer \
    "[llength $wrong_layer] pins off their layer ([join $pin_layers { }])[examples $wrong_layer]"
}
item [expr {$supply_pins > 0 && ![llength $wrong_supply]}] pins/supply \
  "$supply_pins supply pin shapes, [llength $wrong_supply] not on $supply_layer[examples $wrong_supply]"

# routing layers: no pin, supply strap or signal wire above the top layer

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[level_of [[$box getTechLayer] getName]] > [level_of $supply_layer]} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [level_of [[$shape getTechLayer] getName]] > [level_of $top_layer]} {
        incr high_wires
      }
    }
  }
}
item [expr {!$high_wires && ![llength $too_high]}] routing/top_layer \
  "[llength $too_high] pins and $high_wires wires above $top_layer[examples $too_high]"

# The top's own items: tiles and SRAM, channels, utilization by region, reserved tracks
if {$level eq "nneq"} {

  # tiles in symbol order by column, 2c south in R0 and 2c + 1 north mirrored; the SRAM mirrored
  # so that its pins face east
  set tiles {}
  set wrong_orient {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nneq_tile"} continue
    regexp {(\d+)$} [$inst getName] -> index
    set bbox [$inst getBBox]
    lappend tiles [list $index [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [$inst getOrient]]
    set wanted [expr {$index % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set out_of_order {}
  foreach tile $tiles {
    lassign $tile index x0 y0 x1 y1
    set partner [lindex $tiles [expr {$index ^ 1}]]
    if {[lindex $partner 1] != $x0 || ($index % 2 == 0 && $y0 >= [lindex $partner 2])} {
      lappend out_of_order u_tile$index
    }
    if {$index >= 2 && $x0 <= [lindex [lindex $tiles [expr {$index - 2}]] 1]} {
      lappend out_of_order u_tile$index
    }
  }
  item [expr {[llength $tiles] == 12 && ![llength $wrong_orient] && ![llength $out_of_order]}] macros/tiles \
    "[llength $tiles] tiles, [llength $wrong_orient] in the wrong orientation[examples $wrong_orient],\
 [llength $out_of_order] out of column order[examples $out_of_order]"
  set sram_east 0
  set srams 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    incr srams
    set bbox [$inst getBBox]
    set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set pins_east 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getBBox] xMin] < $centre} {
        set pins_east 0
      }
    }
    incr sram_east $pins_east
    set sram_orient [$inst getOrient]
  }
  item [expr {$srams == 1 && $sram_east == 1}] macros/sram \
    "$srams SRAM, [expr {$srams ? "orientation $sram_orient, " : ""}]signal pins [expr {$sram_east ? "east" : "not all east"}]"

  # channels: the gaps between tile columns and between the rows
  set widest 0.0
  for {set index 2} {$index < [llength $tiles]} {incr index 2} {
    set widest [expr {max($widest, [um [expr {[lindex $tiles $index 1] - [lindex $tiles [expr {$index - 2}] 3]}]])}]
  }
  set spine [um [expr {[lindex $tiles 1 2] - [lindex $tiles 0 4]}]]
  item [expr {$widest <= $max_channel && $spine <= $max_channel}] channels \
    [format "widest gap between columns %.3f um, spine %.3f um, at most %g um" $widest $spine $max_channel]

  # Utilization of the west column (west of the tiles) and the spine (between the rows), cells
  # and macros over the region's area.
  set west [lindex $tiles 0 1]
  set boxes [list west_column [list [$core xMin] [$core yMin] $west [$core yMax]] \
    spine [list $west [lindex $tiles 0 4] [$core xMax] [lindex $tiles 1 2]]]
  foreach {name box} $boxes {
    lassign $box left bottom right top
    set used 0.0
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        set used [expr {$used + [um [$bbox getDX]] * [um [$bbox getDY]]}]
      }
    }
    set area [expr {[um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
    set share [expr {100.0 * $used / $area}]
    item [expr {$used > 0 && $share <= $target_utilization + $tolerance}] utilization/$name \
      [format "%.1f%% of %.1f um2, at most %d + %d%%" $share $area $target_utilization $tolerance]
  }

  # the tile routes on its own layers only
  set tile_master [$db findMaster nneq_tile]
  set tile_high {}
  foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[level_of [[$box getTechLayer] getName]] > [level_of $block_layer]} {
          lappend tile_high [$mterm getName]
        }
      }
    }
  }
  foreach box [$tile_master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [level_of [[$box getTechLayer] getName]] > [level_of $block_layer]} {
      lappend tile_high obstruction
    }
  }
  item [expr {![llength $tile_high]}] routing/tile_layers \
    "[llength $tile_high] tile shapes above $block_layer[examples [lsort -unique $tile_high]]"

  # Every third track of the reserved layer carries an obstruction over the whole die height,
  # and no shape of the layer comes nearer to it than the layer's spacing.
  set layer [$tech findLayer $reserved_layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set reserved {}
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $reserved_step == 0} {
      lappend reserved $x
    }
    incr index
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set unblocked 0
  foreach x $reserved {
    if {![dict exists $blocked $x]} {
      incr unblocked
    }
  }
  # the shapes of a via on the layer, placed at the via's centre
  proc via_spans {via x name} {
    set spans {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::layer} {
        lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $name]
      }
    }
    return $spans
  }
  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lappend spans {*}[via_spans $via [lindex [$box getViaXY] 0] [$net getName]]
        } elseif {[$box getTechLayer] eq $layer} {
          lappend spans [list [$box xMin] [$box xMax] [$net getName]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend spans {*}[via_spans $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [$net getName]]
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend spans [list [$shape xMin] [$shape xMax] [$net getName]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend spans [list [$box xMin] [$box xMax] [$bterm getName]]
        }
      }
    }
  }
  set pitch [$layer getPitch]
  set first [lindex $reserved 0]
  set step [expr {$reserved_step * $pitch}]
  set intruders {}
  foreach span $spans {
    lassign $span x0 x1 name
    # the reserved track nearest to the shape, on either side
    set k [expr {int(floor((($x0 + $x1) / 2.0 - $first) / $step))}]
    foreach track [list [expr {$first + $k * $step}] [expr {$first + ($k + 1) * $step}]] {
      if {$x1 > $track - $half && $x0 < $track + $half} {
        lappend intruders $name
      }
    }
  }
  item [expr {[llength $reserved] > 0 && !$unblocked && ![llength $intruders]}] routing/reserved_tracks \
    "[llength $reserved] reserved $reserved_layer tracks, $unblocked without an obstruction,\
 [llength $intruders] shapes within a spacing of one[examples [lsort -unique $intruders]]"
}

# taps: every cell within the kit's distance of a tap in its row

set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set bbox [$inst getBBox]
    dict lappend taps [$bbox yMin] [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  }
}
set far {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} continue
  incr cells
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $taps [$bbox yMin]]} {
    foreach tap [dict get $taps [$bbox yMin]] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {[um $nearest] > $tap_distance} {
    lappend far [$inst getName]
  }
}
item [expr {[dict size $taps] > 0 && ![llength $far]}] taps \
  "[llength $far] of $cells cells farther than $tap_distance um from a tap in their row[examples $far]"

finish
