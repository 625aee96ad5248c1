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

# targets of the plan, by level
switch $level {
  nneq_tile {
    set target_utilization 70
    set top_layer M6
    set supply_layer M6
    set pin_edge north
  }
  default {
    item 0 level "no floorplan targets for level $level"
    finish
  }
}
set tolerance 8
set tap_distance 30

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
item [expr {abs($utilization - $target_utilization) <= $tolerance}] utilization/core \
  [format "%.1f%% of %.1f um2, the target is %d +/- %d%%" $utilization $core_area $target_utilization $tolerance]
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

# pins: every signal pin on the edge that faces the spine, supply pins on their layer

set wrong_edge {}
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
      if {$edges ne $pin_edge} {
        lappend wrong_edge "[$bterm getName] ([expr {[llength $edges] ? [join $edges ,] : {inside}}])"
      }
    }
  }
}
item [expr {$signal_pins > 0 && ![llength $wrong_edge]}] pins/edge \
  "$signal_pins signal pins, [llength $wrong_edge] not on the $pin_edge edge[examples $wrong_edge]"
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
