# Size recovery on the global route, ahead of the detailed route, after the level's setup.tcl
#
# Every cell with a smaller drive of the same function and flavour takes the smallest one at which
# all paths through it, and through the cells that drive it, keep SIZE_RECOVERY_SETUP_MARGIN and
# SIZE_RECOVERY_HOLD_MARGIN (ps), or lose no hold slack, on the global route's wires. Clock tree
# cells and clock gates stay.

source [file join $::env(FLOW_COMMON) reports.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

global_route
estimate_parasitics -global_routing
write_reports resize_start
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(SIZE_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(SIZE_RECOVERY_HOLD_MARGIN)

# Cells left as they are: the cones into and out of the level's listed pins, such as the decision
# prefix network where flat timing across the levels has little to spare.
proc level_pins {pattern} {
  concat [get_ports -quiet $pattern] [get_pins -quiet $pattern]
}
set kept {}
foreach pattern $::env(SIZE_RECOVERY_KEEP_FANIN) {
  set pins [level_pins $pattern]
  if {[llength $pins]} {
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      if {[get_full_name $cell] ne ""} {
        dict set kept [get_full_name $cell] 1
      }
    }
  }
}
foreach pattern $::env(SIZE_RECOVERY_KEEP_FANOUT) {
  set pins [level_pins $pattern]
  if {[llength $pins]} {
    foreach cell [get_fanout -from $pins -flat -only_cells] {
      if {[get_full_name $cell] ne ""} {
        dict set kept [get_full_name $cell] 1
      }
    }
  }
}
puts "size recovery: [dict size $kept] cells kept in the listed cones"

# smaller drives of each function and flavour, from the masters that every stage may use
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set drives {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive fast vt]} continue
    # Scan flops are barred from synthesis and repair, and come in by the scan swap alone.
    if {[barred $name] && $base ne "SDFH"} continue
    dict lappend drives $base|$vt [list $drive $name [$master getWidth]]
  }
}

# the cell's own pins and the outputs that drive its inputs
proc recovery_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
      }
    }
  }
  return [get_pins -quiet [lmap pin [lsort -unique $pins] {string map {[ \\[ ] \\]} $pin}]]
}

# least setup and hold slack over the pins, with an unconstrained pin left out
proc recovery_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && $max < $setup} {
      set setup $max
    }
    if {[string is double -strict $min] && $min < $hold} {
      set hold $min
    }
  }
  list $setup $hold
}

# candidates, most setup slack first; a level whose settings turn the recovery off keeps its sizes
global_route -start_incremental
set candidates {}
foreach inst [expr {$::env(SIZE_RECOVERY) ? [$block getInsts] : {}}] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|late_clock|early_clock|sram_clock)} $name] || [dict exists $kept $name]} continue
  if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive fast vt]} continue
  if {$base in {ICG TAPCELL FILLER DECAP}} continue
  if {![dict exists $drives $base|$vt]} continue
  set smaller [lsort -integer -index 0 [lmap entry [dict get $drives $base|$vt] {
    if {[lindex $entry 0] >= $drive || [lindex $entry 1] eq $master} continue
    set entry
  }]]
  if {![llength $smaller]} continue
  lassign [recovery_slacks [recovery_pins $inst]] setup hold
  if {$setup < $setup_margin} continue
  lappend candidates [list $setup $name $master [lmap entry $smaller {lindex $entry 1}]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "size recovery: [llength $candidates] cells with a smaller drive, setup margin $setup_margin ps, hold margin $hold_margin ps"

set resized {}
foreach candidate $candidates {
  lassign $candidate first_setup name master smaller
  set pins [recovery_pins [$block findInst $name]]
  lassign [recovery_slacks $pins] setup_before hold_before
  foreach target $smaller {
    replace_cell $name $target
    lassign [recovery_slacks $pins] setup_after hold_after
    if {$setup_after >= $setup_margin && ($hold_after >= $hold_margin || $hold_after >= $hold_before)} {
      dict incr resized "$master $target"
      break
    }
    replace_cell $name $master
  }
}

# report
set report [open [file join $::env(REPORTS_DIR) size_recovery.rpt] w]
set count 0
set rows {}
dict for {swap cells} $resized {
  incr count $cells
}
puts $report "size recovery: $count of [llength $candidates] cells to a smaller drive"
dict for {swap cells} $resized {
  lappend rows [list $cells {*}$swap]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $report [format "%6d  %-24s -> %s" {*}$row]
}
close $report
puts "size recovery: $count of [llength $candidates] cells to a smaller drive"

# Slew and load limits again, since the swaps judge timing alone: smaller buffers on the scan
# enable's tree left the tile's clock gate pins at 550 ps against 320. A level whose routed repair
# mends them (ECO_SLEW_MARGIN) leaves them to it, because here on the global route's wires the top
# took chains of up to nine buffers to its far tiles, and missed setup by 86 ps after routing.
# Hold is left to the routed repair too: padded here, the top took 1,553 hold buffers, against 714
# at the routed repair alone.
if {![info exists ::env(ECO_SLEW_MARGIN)]} {
  repair_design
}
legalize
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
write_reports resize

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
