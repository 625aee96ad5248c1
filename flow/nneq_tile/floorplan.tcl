# Tile floorplan

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline

# Each flop is counted at the area of its scan twin, which takes its place below.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx(\d+)_} [$master getName] {SDFHx\1_} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# An even number of rows puts the same supply on the bottom and the top rail, so that a copy
# mirrored for the north row shows the same rails at its edges.
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A grade that must drop into an earlier outline gives its die, and the core and rows follow
# from it; the area above then sets only the utilization.
if {[info exists ::env(FIXED_DIE)]} {
  lassign $::env(FIXED_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  if {abs($core_height + 2 * $margin - $die_height) > 1e-6 || $rows % 2 ||
      abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "fixed die $die_width x $die_height um is not whole sites and an even number of rows"
  }
  puts [format "fixed die %.3f x %.3f um: core %.3f x %.3f um (%d rows), %.1f%% utilization" \
    $die_width $die_height $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
}
puts [format "cell area %.1f um2 with scan flops, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# well taps, also as end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAPCELL_MASTER) \
  -endcap_master $::env(TAPCELL_MASTER)

# power grid: M1 and M2 rails, M5 and M6 straps, pins on the M6 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# signal pins

# Every signal pin sits on the north edge, which faces the spine in R0 and, mirrored, in the
# north row. Each pin gets a wanted place as a share of the width. The pins are then put on
# pin-layer tracks in that order, apart from each other and from the supply straps.
proc want {name share} {
  lappend ::wanted [list $share $name]
}
set ::wanted {}

# samples and LLRs spread in symbol order
for {set sample 0} {$sample < 9} {incr sample} {
  for {set bit 0} {$bit < 6} {incr bit} {
    want "win_data\[[expr {6 * $sample + $bit}]\]" [expr {($sample + 0.2 + 0.6 * $bit / 5.0) / 9}]
  }
}
for {set symbol 0} {$symbol < 3} {incr symbol} {
  for {set bit 0} {$bit < 12} {incr bit} {
    want "llr_out\[[expr {12 * $symbol + $bit}]\]" [expr {($symbol + 0.2 + 0.6 * $bit / 11.0) / 3}]
  }
}

# clock, decision state and maps in the middle, next to the prefix network and dec_last
set middle {clk dec_state[0] dec_state[1]}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend middle "pre_map\[$bit\]" "map_out\[$bit\]"
}
foreach name {rst_n win_valid win_live win_bank scan_en} {
  lappend middle $name
}
set count [llength $middle]
set index 0
foreach name $middle {
  want $name [expr {0.5 + ($index - ($count - 1) / 2.0) * 0.004}]
  incr index
}

# weight bus as one group
set index 0
foreach port {wt_we wt_bank wt_addr wt_data} {
  foreach bterm [$block getBTerms] {
    if {[string match "$port*" [$bterm getName]]} {
      want [$bterm getName] [expr {0.3 + ($index - 12) * 0.004}]
      incr index
    }
  }
}

# scan chain k runs down the west half of its share of the width and back up the east half
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  want "scan_in\[$chain\]" [expr {($chain + 0.25) / $chains}]
  want "scan_out\[$chain\]" [expr {($chain + 0.75) / $chains}]
}

set named [lmap entry $::wanted {lindex $entry 1}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $named} {
    error "pin [$bterm getName] has no place on the edge"
  }
}

# free places on the pin layer's tracks, clear of the supply straps
set layer [[$db getTech] findLayer $::env(PIN_LAYER)]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set track_grid [$block findTrackGrid $layer]
set track_xs [lmap x [$track_grid getGridX] {expr {double($x) / $dbu}}]
set clearance [expr {$pin_width / 2 + double([$layer getSpacing]) / $dbu}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(PIN_LAYER)} continue
      lappend blocked [list [expr {double([$box xMin]) / $dbu - $clearance}] \
                            [expr {double([$box xMax]) / $dbu + $clearance}]]
    }
  }
}
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu + $margin}]
set right [expr {double([$die xMax]) / $dbu - $margin}]
set free {}
foreach x $track_xs {
  if {$x < $left || $x > $right} continue
  set clear 1
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}

# pins in wanted order, each on the first free track near its wish and clear of the pin before
set top [expr {double([$die yMax]) / $dbu}]
set depth $::env(PIN_DEPTH)
set spacing $::env(PIN_SPACING)
set width [expr {$right - $left}]
set pins [lsort -real -index 0 $::wanted]
set slot 0
set last -1e9
foreach entry $pins {
  lassign $entry share name
  set wish [expr {$left + $share * $width}]
  while {$slot < [llength $free] && ([lindex $free $slot] < $wish - $spacing || [lindex $free $slot] < $last + $spacing)} {
    incr slot
  }
  if {$slot >= [llength $free]} {
    error "no room for pin $name on the north edge"
  }
  set x [lindex $free $slot]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$top - $depth / 2}]] \
    -pin_size [list $pin_width $depth]
  set last $x
}

# scan flops
source [file join $::env(FLOW_COMMON) scan_swap.tcl]
global_connect

# resolve band

# dec_state arrives late from the spine and steers only the last selection before the LLR
# registers. Those registers, the held LLR table and the logic between them go into a band along
# the north edge, next to the pins, so that the path stays short.
proc input_cone {registers} {
  set nets {}
  foreach register $registers {
    lappend nets [[$register findITerm D] getNet]
  }
  set seen {}
  set cone {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [regexp {^(SDFH|ICG|TIE)} [[$driver getMaster] getName]]} continue
      lappend cone $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

set resolve_registers {}
set cone_ends {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::env(RESOLVE_REGISTERS) {
    if {[string match $pattern $name]} {
      lappend resolve_registers $inst
    }
  }
  foreach pattern $::env(RESOLVE_CONE_ENDS) {
    if {[string match $pattern $name]} {
      lappend cone_ends $inst
    }
  }
}
if {![llength $resolve_registers] || ![llength $cone_ends]} {
  error "no register matches RESOLVE_REGISTERS or RESOLVE_CONE_ENDS"
}
set resolve [lsort -unique [concat $resolve_registers [input_cone $cone_ends]]]

set core [$block getCoreArea]
set band [expr {round($::env(RESOLVE_BAND_HEIGHT) * $dbu)}]
set region [odb::dbRegion_create $block resolve]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region resolve]
foreach inst $resolve {
  $group addInst $inst
}
puts "resolve band: [llength $resolve] cells in the top $::env(RESOLVE_BAND_HEIGHT) um"

write_db $::env(OUTPUT_DB)
