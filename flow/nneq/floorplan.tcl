# Top floorplan: two rows of six tiles, the spine between them, the SRAM column on the west edge

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tile_master [$db findMaster nneq_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [$db findMaster fakeram7_128x64]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# regions of the top's own logic

# Every register and macro of the top belongs to the spine or to the west column by its name. A
# gate belongs to the spine when every register it feeds does, and otherwise to the column.
set spine_patterns {u_align.* u_decide.* u_fec_out.* u_monitor.u_slice* u_monitor.u_west_half.* u_monitor.u_east*
  u_monitor.u_relay.* u_weight_* tile_rst_n* u_regs.bank_*}
proc region_of_name {name} {
  foreach pattern $::spine_patterns {
    if {[string match $pattern $name]} {
      return spine
    }
  }
  return west
}
proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

set region_memo [dict create]
proc gate_region {inst} {
  set name [$inst getName]
  if {[dict exists $::region_memo $name]} {
    return [dict get $::region_memo $name]
  }
  dict set ::region_memo $name west
  set region spine
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      set master [$load getMaster]
      if {[$master getName] eq "nneq_tile"} {
        set load_region spine
      } elseif {[is_sequential $master]} {
        set load_region [region_of_name [string map {\\ ""} [$load getName]]]
      } else {
        set load_region [gate_region $load]
      }
      if {$load_region eq "west"} {
        set region west
      }
    }
  }
  dict set ::region_memo $name $region
  return $region
}

# Cells count at their placed size, each flop at the size of its scan twin, and the SRAM apart.
set area [dict create spine 0.0 west 0.0]
set cells [dict create spine 0 west 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regsub {^DFFHQNx(\d+)_} [$master getName] {SDFHx\1_} twin]} {
    set master [$db findMaster $twin]
  }
  if {[is_sequential $master]} {
    set region [region_of_name [string map {\\ ""} [$inst getName]]]
  } else {
    set region [gate_region $inst]
  }
  dict set area $region [expr {[dict get $area $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr cells $region
}
puts [format "top logic: spine %d cells %.1f um2, west column %d cells %.1f um2 with the %.1f um2 SRAM" \
  [dict get $cells spine] [dict get $area spine] [dict get $cells west] [dict get $area west] \
  [expr {$sram_width * $sram_height}]]

# east-west nets at a column cut

# Registers, tile pins, macros and ports get a place across the width in columns: column c of
# the tiles spans c to c + 1, the west column lies at -0.5 and mid-spine at 3. Each driver
# reaches, through gates, a span of such places, and is one net at every column cut that its span
# crosses or ends on, since the mid-spine registers have a width of their own. This counts a gate
# with its loads, which is the worse case where it gathers inputs from afar. Clock nets run in the
# trunk and are left out.
proc column_of_sample {sample} {
  expr {$sample / 6 + 0.5}
}
proc place_of_register {name} {
  if {[regexp {^u_align\.(port|hold)_data\[(\d+)\]} $name -> kind bit]} {
    return [column_of_sample [expr {$bit / 6}]]
  }
  if {[regexp {^u_align\.history} $name]} {
    return 0.25
  }
  if {[regexp {^u_fec_out\.llr\[(\d+)\]} $name -> bit]} {
    return [column_of_sample [expr {$bit / 12}]]
  }
  if {[regexp {^tile_rst_n\[(\d+)\]} $name -> column]} {
    return [expr {$column + 0.5}]
  }
  if {[regexp {^u_monitor\.u_slice(\d)\.} $name -> column]} {
    return [expr {$column + 0.5}]
  }
  if {[regexp {^u_weight_west\.} $name]} {
    return 1.5
  }
  if {[regexp {^u_weight_east\.} $name]} {
    return 4.5
  }
  if {[regexp {^u_monitor\.u_west_half\.} $name]} {
    return 1.5
  }
  if {[regexp {^u_monitor\.u_east_half\.} $name]} {
    return 4.5
  }
  if {[region_of_name $name] eq "spine"} {
    return 3.0
  }
  return -0.5
}
proc place_of_port {name} {
  if {[regexp {^smp_data\[(\d+)\]} $name -> bit]} {
    return [column_of_sample [expr {$bit / 6}]]
  }
  if {[regexp {^fec_llr\[(\d+)\]} $name -> bit]} {
    return [column_of_sample [expr {$bit / 12}]]
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]} $name -> direction chain] && $chain >= 2} {
    return [expr {$chain - 2 + 0.5}]
  }
  if {$name in {smp_valid fec_valid}} {
    return 3.0
  }
  return -0.5
}
proc place_of_inst {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "nneq_tile"} {
    regexp {(\d+)$} [$inst getName] -> tile
    return [expr {$tile / 2 + 0.5}]
  }
  if {[is_sequential $master]} {
    return [place_of_register [string map {\\ ""} [$inst getName]]]
  }
  return ""
}

set span_memo [dict create]
proc net_span {net} {
  set low 1e9
  set high -1e9
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set place [place_of_port [$bterm getName]]
      set low [expr {min($low, $place)}]
      set high [expr {max($high, $place)}]
    }
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set load [$sink getInst]
    set place [place_of_inst $load]
    if {$place eq ""} {
      lassign [gate_span $load] gate_low gate_high
    } else {
      lassign [list $place $place] gate_low gate_high
    }
    set low [expr {min($low, $gate_low)}]
    set high [expr {max($high, $gate_high)}]
  }
  return [list $low $high]
}
proc gate_span {inst} {
  set name [$inst getName]
  if {![dict exists $::span_memo $name]} {
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [net_span [$iterm getNet]] net_low net_high
        set low [expr {min($low, $net_low)}]
        set high [expr {max($high, $net_high)}]
      }
    }
    dict set ::span_memo $name [list $low $high]
  }
  return [dict get $::span_memo $name]
}

set counts {0 0 0 0 0 0}
proc count_driver {net place} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} return
  }
  lassign [net_span $net] low high
  set low [expr {min($low, $place)}]
  set high [expr {max($high, $place)}]
  for {set cut 0} {$cut < 6} {incr cut} {
    if {$low <= $cut && $high >= $cut && $low < $high} {
      lset ::counts $cut [expr {[lindex $::counts $cut] + 1}]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    count_driver [$bterm getNet] [place_of_port [$bterm getName]]
  }
}
foreach inst [$block getInsts] {
  set place [place_of_inst $inst]
  if {$place eq ""} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      count_driver [$iterm getNet] $place
    }
  }
}
set east_west [tcl::mathfunc::max {*}$counts]
puts "east-west nets at the column cuts, west to east: [join $counts {, }]"

# outline

# A first floorplan gives the tracks of the horizontal layers that carry the spine's nets. The M6
# supply straps, two at every 5.4 um, take their share of M6.
set core_strap_pitch 5.4
set m6_strap_width 0.288
initialize_floorplan -site $::env(PLACE_SITE) -die_area {0 0 1080 1080} -core_area {0 0 1080 1080}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set window [expr {40 * $row_height}]
set tracks_per_um 0.0
foreach layer_name $::env(SPINE_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set count 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set y [um $y]
    set rail [expr {abs($y / $row_height - round($y / $row_height)) < 1e-6}]
    if {$y < $window && !($layer_name eq "M2" && $rail)} {
      incr count
    }
  }
  set share [expr {double($count) / $window}]
  if {$layer_name eq "M6"} {
    set m6_spacing [um [$layer getSpacing]]
    set share [expr {$share * (1.0 - 2 * ($m6_strap_width + 2 * $m6_spacing) / $core_strap_pitch)}]
  }
  puts [format "%s: %.1f horizontal tracks per um" $layer_name $share]
  set tracks_per_um [expr {$tracks_per_um + $share}]
}
set track_share [expr {$::env(SPINE_TRACK_SHARE) / 100.0}]
set channel $::env(TILE_CHANNEL)

# Every column starts on the M5 tracks and on the sites, so the columns stand at the least pitch
# of that grid that holds a tile.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  expr {$a / [gcd $a $b] * $b}
}
set track_pitch [um [[$tech findLayer M5] getPitch]]
set grid [um [lcm [dbu $track_pitch] [dbu $site_width]]]
set column_pitch [expr {ceil(($tile_width + $channel) / $grid - 1e-6) * $grid}]
puts [format "columns at a pitch of %.3f um" $column_pitch]
set spine_width [expr {6 * $column_pitch}]

# The routed layout's own count of wires at its worst cut, where the settings give one, stands in
# for the estimate above, which counts every net to the mid-spine registers at both of its cuts.
if {[info exists ::env(SPINE_CUT_WIRES)]} {
  puts "east-west wires at the worst cut of the last routed layout: $::env(SPINE_CUT_WIRES)"
  set east_west $::env(SPINE_CUT_WIRES)
}
set spine_by_tracks [expr {$east_west / $track_share / $tracks_per_um}]
set spine_by_area [expr {[dict get $area spine] * 100.0 / $::env(CORE_UTILIZATION) / $spine_width}]
set spine_rows [expr {int(ceil(max($spine_by_tracks, $spine_by_area) / $row_height - 1e-6))}]
set spine_height [expr {$spine_rows * $row_height}]
puts [format "spine: %d nets need %.2f um at %d%% of the tracks, %.1f um2 needs %.2f um at %d%%, so %d rows (%.2f um)" \
  $east_west $spine_by_tracks $::env(SPINE_TRACK_SHARE) [dict get $area spine] $spine_by_area \
  $::env(CORE_UTILIZATION) $spine_rows $spine_height]

set core_height [expr {2 * $tile_height + $spine_height}]
set margin $::env(CORE_MARGIN)
set column_by_sram [expr {$sram_width + $::env(SRAM_ACCESS_WIDTH)}]
set column_by_area [expr {([dict get $area west] + $sram_width * $sram_height) * 100.0 / $::env(CORE_UTILIZATION) / $core_height}]
set column_width [expr {max($column_by_sram, $column_by_area)}]

# The first tile column starts on the common grid, counted from the die's corner.
set column_start [expr {ceil(($margin + $column_width - 1e-6) / $grid) * $grid}]
set column_width [expr {$column_start - $margin}]
puts [format "west column: SRAM and access need %.2f um, %.1f um2 needs %.2f um at %d%%, so %.3f um" \
  $column_by_sram [expr {[dict get $area west] + $sram_width * $sram_height}] $column_by_area \
  $::env(CORE_UTILIZATION) $column_width]

set core_width [expr {$column_width + $spine_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A grade that must drop into an earlier outline gives its die. The spine's rows and the west
# column's width follow from it, and the tiles and pins from the column pitch as above.
if {[info exists ::env(FIXED_DIE)]} {
  lassign $::env(FIXED_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set spine_rows [expr {int(round(($core_height - 2 * $tile_height) / $row_height))}]
  set spine_height [expr {$spine_rows * $row_height}]
  set column_width [expr {$core_width - $spine_width}]
  set column_start [expr {$margin + $column_width}]
  if {abs(2 * $tile_height + $spine_height - $core_height) > 1e-6 ||
      abs($column_start / $grid - round($column_start / $grid)) > 1e-6 || $column_width < $column_by_sram} {
    error "fixed die $die_width x $die_height um leaves no whole spine rows or column grid"
  }
  puts [format "fixed die %.3f x %.3f um: spine %d rows (%.2f um), west column %.3f um" \
    $die_width $die_height $spine_rows $spine_height $column_width]
}
set top_area [expr {$column_width * $core_height + $spine_width * $spine_height}]
set top_cells [expr {[dict get $area spine] + [dict get $area west] + $sram_width * $sram_height}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, aspect ratio %.2f:1" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "top region %.0f um2 for %.0f um2 of logic and SRAM: %.1f%% (spine %.1f%%, west column %.1f%%)" \
  $top_area $top_cells [expr {100.0 * $top_cells / $top_area}] \
  [expr {100.0 * [dict get $area spine] / ($spine_width * $spine_height)}] \
  [expr {100.0 * ([dict get $area west] + $sram_width * $sram_height) / ($column_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tiles

# Column c holds tile 2c in the south row, its pins facing north to the spine, and tile 2c + 1
# mirrored in the north row, its pins facing south.
set south_y $margin
set spine_y [expr {$margin + $tile_height}]
set north_y [expr {$spine_y + $spine_height}]
for {set column 0} {$column < 6} {incr column} {
  set x [expr {$column_start + $column * $column_pitch}]
  place_macro -macro_name u_tile[expr {2 * $column}] -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name u_tile[expr {2 * $column + 1}] -location [list $x $north_y] -orientation MX -exact
}

# The SRAM stands flush with the west edge of the core, just south of the spine, mirrored so
# that its pins face east to the column's logic. The rows of the strip east of it serve its pin
# access and hold buffers. Its top edge goes down to a common step of the rows and the M4
# tracks, since its M4 pins are reached only on tracks and the tile height sets the spine's edge.
set sram_step [um [lcm [dbu $row_height] [dbu [um [[$tech findLayer M4] getPitch]]]]]
set sram_top [expr {floor(($spine_y + 1e-6) / $sram_step) * $sram_step}]
set sram [$block findInst u_regs.u_store.u_ram]
place_macro -macro_name [$sram getName] -location [list $margin [expr {$sram_top - $sram_height}]] \
  -orientation MY -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# reserved M7 tracks

# The chip keeps every third M7 track over the whole outline for its own buses. Each one gets a
# routing obstruction of one wire width from edge to edge of the die once the grid is built, so
# that no signal, pin or supply via lands on it.
set reserved_layer [$tech findLayer $::env(RESERVED_TRACK_LAYER)]
set reserved_width [$reserved_layer getWidth]
set m7_tracks [[$block findTrackGrid $reserved_layer] getGridX]
set reserved {}
set free_tracks {}
set index 0
foreach x $m7_tracks {
  if {$index % $::env(RESERVED_TRACK_STEP) == 0} {
    lappend reserved $x
  } else {
    lappend free_tracks $x
  }
  incr index
}

# Well taps, also as end caps. The default halo around macros would take all of the spine's rows,
# so rows keep only a row height from a macro, which keeps their rails off its obstructions. The
# slivers between the tile columns get no rows.
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAPCELL_MASTER) \
  -endcap_master $::env(TAPCELL_MASTER) \
  -halo_width_x $row_height -halo_width_y $row_height -row_min_width 1.0

# power grid

# The rows of the spine and the column get M1 and M2 rails, M5 and M6 straps as in the tile, and
# the whole outline M7, M8 and M9 straps, with the pins on M9. The tiles' M6 pins join the M7
# straps, and the SRAM's M4 pins the M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps cross the spine between the tiles' pins, so they are of the least width, at the
# phase that keeps both straps of a pair farthest from every tile pin. A wide strap would need
# 72 nm to a pin, which no phase gives. Strap offsets count to the strap's centre line.
set m5_width [um [[$tech findLayer M5] getWidth]]
set m5_gap [expr {0.192 - $m5_width}]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set tile0 [$block findInst u_tile0]
set tile_x [um [lindex [$tile0 getLocation] 0]]
set pin_spans {}
foreach iterm [$tile0 getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  lappend pin_spans [list [expr {[um [$box xMin]] - $tile_x}] [expr {[um [$box xMax]] - $tile_x}]]
}
set best_offset ""
set best_clearance -1
for {set step 0} {$step < round($core_strap_pitch / $track_pitch)} {incr step} {
  set offset [expr {$step * $track_pitch}]
  set clearance 1e9
  foreach span $pin_spans {
    lassign $span left right
    foreach start [list $offset [expr {$offset + $m5_width + $m5_gap}]] {
      set phase [expr {fmod($left - $start + $m5_width / 2, $core_strap_pitch)}]
      set phase [expr {$phase < 0 ? $phase + $core_strap_pitch : $phase}]
      set width [expr {$right - $left}]
      set gap [expr {min($phase - $m5_width, $core_strap_pitch - $phase - $width)}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
puts [format "spine M5 straps at %.3f um into each column, %.3f um from the nearest tile pin" $best_offset $best_clearance]
if {$best_clearance < 2 * [um [[$tech findLayer M5] getSpacing]]} {
  error "no phase of the M5 straps clears the tile pins"
}

# The M7 straps are one track wide, since the reserved tracks leave no room for a wider wire, and
# their vias are the kit's own, whose M7 shape is no wider than the strap. The
# ground strap lies on the track after a reserved one, its supply partner 22 tracks east, which is
# the second free track of its group, and the pair repeats every 84 tracks.
set m7_pitch [um [$reserved_layer getPitch]]
set index 0
foreach x $m7_tracks {
  if {$index % $::env(RESERVED_TRACK_STEP) == 1 && [um $x] > $core_x + 0.5} break
  incr index
}
set m7_offset [expr {[um $x] - $core_x}]
set m7_spacing [expr {22 * $m7_pitch - [um $reserved_width]}]
set m7_strap_pitch [expr {84 * $m7_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps: a set over the west column, and one over each tile column at the same place
# against its tile's pins, since the column pitch is no multiple of the strap pitch.
set pair_width [expr {2 * $m5_width + $m5_gap}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_gap -pitch $core_strap_pitch \
  -offset $best_offset -number_of_straps [expr {int(($column_start - $core_x - $best_offset - $pair_width) / $core_strap_pitch) + 1}]
for {set column 0} {$column < 6} {incr column} {
  set start [expr {$column_start + $column * $column_pitch - $core_x + $best_offset}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_gap -pitch $core_strap_pitch \
    -offset $start -number_of_straps [expr {int(($tile_width - $best_offset - $pair_width) / $core_strap_pitch) + 1}]
}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $core_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [um $reserved_width] -spacing $m7_spacing -pitch $m7_strap_pitch \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -fixed_vias VIA67 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -fixed_vias VIA78
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles from their M6 pins, the SRAM from its M4 pins
define_pdn_grid -name tiles -macro -cells nneq_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -fixed_vias VIA67 -cut_pitch 0.078
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# The grid is built before the reserved tracks are blocked, since the grid builder keeps its vias
# a spacing away from any obstruction, and the straps stand exactly one spacing off the reserved
# tracks.
set die [$block getDieArea]
foreach x $reserved {
  odb::dbObstruction_create $block $reserved_layer [expr {$x - $reserved_width / 2}] [$die yMin] \
    [expr {$x + $reserved_width / 2}] [$die yMax]
}
puts "reserved [llength $reserved] of [llength $m7_tracks] $::env(RESERVED_TRACK_LAYER) tracks"

# pins

# Each pin gets a wanted place along its edge. The pins of an edge are then put in that order on
# free tracks of their layer, each on the first track at or past its wish and two tracks past the
# pin before.
proc place_edge_pins {edge layer tracks wanted} {
  set layer_object [$::tech findLayer $layer]
  set width [um [$layer_object getWidth]]
  set step [expr {2 * [um [$layer_object getPitch]]}]
  set depth $::env(PIN_DEPTH)
  set die [$::block getDieArea]
  set slot 0
  set last -1e9
  foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry wish name
    while {$slot < [llength $tracks] && ([lindex $tracks $slot] < $wish || [lindex $tracks $slot] < $last + $step)} {
      incr slot
    }
    if {$slot >= [llength $tracks]} {
      error "no room for pin $name on the $edge edge"
    }
    set place [lindex $tracks $slot]
    switch $edge {
      south { set location [list $place [expr {[um [$die yMin]] + $depth / 2}]] }
      north { set location [list $place [expr {[um [$die yMax]] - $depth / 2}]] }
      west  { set location [list [expr {[um [$die xMin]] + $depth / 2}] $place] }
    }
    set size [expr {$edge eq "west" ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set last $place
  }
}

# M7 tracks that are neither reserved nor taken by a supply strap
set strap_xs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(PIN_LAYER)} {
        dict set strap_xs [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}
set pin_tracks {}
foreach x $free_tracks {
  if {![dict exists $strap_xs $x]} {
    lappend pin_tracks [um $x]
  }
}

# Samples come in on the south edge and FEC words leave on the north edge, each sample and symbol
# over its own column, so that each crosses its tile row straight on M7. The tile chains' scan
# ports sit at the ends of their column, and the valid bits at mid-width, where the spine's
# control registers are.
proc column_x {column share} {
  expr {$::column_start + $column * $::column_pitch + $share * $::tile_width}
}
set middle [expr {$column_start + 3 * $column_pitch - ($column_pitch - $tile_width) / 2}]
set south [list [list $middle smp_valid]]
set north [list [list $middle fec_valid]]
for {set sample 0} {$sample < 36} {incr sample} {
  set column [expr {$sample / 6}]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend south [list [column_x $column [expr {($sample % 6 + 0.2 + 0.6 * $bit / 5.0) / 6}]] \
      "smp_data\[[expr {6 * $sample + $bit}]\]"]
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend north [list [column_x $column [expr {($sample % 6 + 0.1 + 0.8 * $bit / 11.0) / 6}]] \
      "fec_llr\[[expr {12 * $sample + $bit}]\]"]
  }
}
for {set column 0} {$column < 6} {incr column} {
  lappend south [list [column_x $column 0.005] "scan_in\[[expr {$column + 2}]\]"]
  lappend south [list [column_x $column 0.985] "scan_out\[[expr {$column + 2}]\]"]
}
place_edge_pins south $::env(PIN_LAYER) $pin_tracks $south
place_edge_pins north $::env(PIN_LAYER) $pin_tracks $north

# The configuration streams enter on the west edge north of the spine, where the column holds the
# fabric logic. The compute clock, its reset, the scan enable and the top's compute chain enter
# level with the spine, whose trunk and registers they feed.
set side_layer [$tech findLayer $::env(SIDE_PIN_LAYER)]
set side_tracks [lmap y [[$block findTrackGrid $side_layer] getGridY] {um $y}]
set spine_top [expr {$spine_y + $spine_height}]
set config {fab_clk fab_rst_n {scan_in[0]} {scan_out[0]} cfg_in_tvalid cfg_in_tlast cfg_in_tready}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend config "cfg_in_tdata\[$bit\]"
}
lappend config cfg_out_tvalid cfg_out_tlast cfg_out_tready
for {set bit 0} {$bit < 32} {incr bit} {
  lappend config "cfg_out_tdata\[$bit\]"
}
set west {}
set index 0
foreach name $config {
  lappend west [list [expr {$spine_top + 2.0 + $index * ($tile_height - 4.0) / [llength $config]}] $name]
  incr index
}
set index 0
foreach name {scan_in[1] rst_n clk scan_en scan_out[1]} {
  lappend west [list [expr {$spine_y + 0.6 + $index * 0.8}] $name]
  incr index
}
place_edge_pins west $::env(SIDE_PIN_LAYER) $side_tracks $west

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# scan flops
source [file join $::env(FLOW_COMMON) scan_swap.tcl]
global_connect

# west column region

# The placer puts cells of the top level only outside every region. The column's own logic is
# therefore held in a region over the column, which leaves the spine's logic, and the port and
# repair buffers, no other rows than the spine's.
set west_region [odb::dbRegion_create $block west_column]
odb::dbBox_create $west_region [$core xMin] [$core yMin] [dbu $column_start] [$core yMax]
$west_region setRegionType INCLUSIVE
set west_group [odb::dbGroup_create $west_region west_column]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[is_sequential $master]} {
    set member [expr {[region_of_name [string map {\\ ""} [$inst getName]]] eq "west"}]
  } else {
    set member [expr {[dict exists $region_memo [$inst getName]] && [dict get $region_memo [$inst getName]] eq "west"}]
  }
  if {$member} {
    $west_group addInst $inst
    incr count
  }
}
puts "west column region: $count cells"

# The word map and dec_last registers stand in a box at mid-spine, so that dec_state to either
# end is alike. The prefix registers are left to the placer: in a box of their own, all map and
# prefix nets crossed its edges and the spine could not be routed there. The history register
# stands at the west end of the spine, beside tile 0, which alone reads it. Each box is sized for
# its registers at the top's utilization, and at least as wide as the setting.
proc spine_box {name center least_width patterns} {
  if {![llength $patterns]} return
  set insts {}
  set area 0.0
  foreach inst [$::block getInsts] {
    set name_plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name_plain]} {
        lappend insts $inst
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  if {![llength $insts]} {
    error "no register for the $name box"
  }
  set rows_height [expr {$::spine_height - 2 * $::row_height}]
  set width [expr {$area * 100.0 / $::env(CORE_UTILIZATION) / $rows_height}]
  set width [expr {ceil(max($width, $least_width) / $::site_width) * $::site_width}]
  set left [expr {max($::column_start, $center - $width / 2)}]
  set left [expr {round($left / $::site_width) * $::site_width}]
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [dbu $left] [dbu $::spine_y] [dbu [expr {$left + $width}]] \
    [dbu [expr {$::spine_y + $::spine_height}]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "%s box: %d registers, %.1f um2, x %.3f to %.3f um" $name [llength $insts] $area $left [expr {$left + $width}]]
  return [list $left [expr {$left + $width}]]
}
lassign [spine_box mid_spine $middle $::env(MID_SPINE_WIDTH) $::env(MID_SPINE_REGISTERS)] mid_left mid_right
spine_box history $column_start $::env(SPINE_WEST_WIDTH) $::env(SPINE_WEST_REGISTERS)

# The link monitor's east control stands just east of the mid-spine box, the nearest place in the
# east half to the window in the west column, since the window's wires drive its gate enables.
set monitor_width $::env(MONITOR_BOX_WIDTH)
spine_box monitor_east [expr {$mid_right + $monitor_width / 2}] $monitor_width $::env(MONITOR_EAST_REGISTERS)

write_db $::env(OUTPUT_DB)
