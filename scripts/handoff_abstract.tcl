# Abstract of the routed top for chip integration: its pins, every routing layer blocked but for
# pin access, and the chip's reserved tracks left open

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# pins and outline as the database has them; the obstructions are replaced below
set lef_file $::env(VIEW_LEF)
write_abstract_lef $lef_file

# The area less a list of holes, as rectangles.
proc subtract {pieces holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend kept $piece
        continue
      }
      if {$y0 < $hy0} { lappend kept [list $x0 $y0 $x1 $hy0] }
      if {$y1 > $hy1} { lappend kept [list $x0 $hy1 $x1 $y1] }
      set cy0 [expr {max($y0, $hy0)}]
      set cy1 [expr {min($y1, $hy1)}]
      if {$x0 < $hx0} { lappend kept [list $x0 $cy0 $hx0 $cy1] }
      if {$x1 > $hx1} { lappend kept [list $hx1 $cy0 $x1 $cy1] }
    }
    set pieces $kept
  }
  return $pieces
}

# The reserved tracks stay open over the whole height, each a spacing clear on both sides of a
# wire of the least width, as the top keeps its own metal. They are cut first, so that the pin
# openings split only the strips between them.
set reserved_layer [$tech findLayer $::env(RESERVED_TRACK_LAYER)]
set reserved_half [expr {[$reserved_layer getWidth] / 2 + [$reserved_layer getSpacing]}]
set holes {}
set index 0
set reserved 0
foreach x [[$block findTrackGrid $reserved_layer] getGridX] {
  if {$index % $::env(RESERVED_TRACK_STEP) == 0} {
    dict lappend holes [$reserved_layer getName] \
      [list [expr {$x - $reserved_half}] [$die yMin] [expr {$x + $reserved_half}] [$die yMax]]
    incr reserved
  }
  incr index
}
if {!$reserved} {
  error "no $::env(RESERVED_TRACK_LAYER) tracks"
}

# Pin access. Around each pin the blockage of its layer leaves one spacing free, open to the die
# edges that the pin touches, so that the chip's router can reach signal pins from outside and the
# supply pins from above.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set hole [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                     [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      if {[$box xMin] == [$die xMin]} { lset hole 0 [$die xMin] }
      if {[$box yMin] == [$die yMin]} { lset hole 1 [$die yMin] }
      if {[$box xMax] == [$die xMax]} { lset hole 2 [$die xMax] }
      if {[$box yMax] == [$die yMax]} { lset hole 3 [$die yMax] }
      dict lappend holes [$layer getName] $hole
    }
  }
}

# Every routing layer up to the supply pins' is blocked over the outline. A layer with openings counts its blockage as
# a wire of the least width: as a wide shape it would claim the wide-metal spacing in the opening.
set obs "  OBS\n"
set opened {}
set top_level [[$tech findLayer $::env(PDN_PIN_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  if {[dict exists $holes $name]} {
    set pieces [subtract [list $outline] [dict get $holes $name]]
    append obs "    LAYER $name DESIGNRULEWIDTH [format %.3f [expr {double([$layer getWidth]) / $dbu}]] ;\n"
    lappend opened "$name [llength $pieces]"
  } else {
    set pieces [list $outline]
    append obs "    LAYER $name ;\n"
  }
  foreach piece $pieces {
    append obs "     RECT [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
  }
}
append obs "  END\n"

set file [open $lef_file]
set lef [read $file]
close $file
set design [$block getName]
set end [string first "END $design\n" $lef]
if {$end < 0} {
  error "no END $design in $lef_file"
}
set start [string first "\n  OBS\n" $lef]
if {$start < 0 || $start > $end} {
  set start $end
} else {
  incr start
}
set lef "[string range $lef 0 [expr {$start - 1}]]$obs[string range $lef $end end]"
set file [open $lef_file w]
puts -nonewline $file $lef
close $file
puts "abstract: $reserved reserved $::env(RESERVED_TRACK_LAYER) tracks open, rectangles by opened layer: $opened"
