# Abstract of a block. Every routing layer up to the top one is blocked over the whole block,
# so that the level above routes over it only on higher layers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Pin access. The blockage on the pin layer leaves a notch around each signal pin, one spacing
# wide and open to the die edge, so that the router above can reach the pin from outside. The
# blockage counts as a wire of minimum width: as a wide shape it would claim the wide-metal
# spacing from the router's wire inside the notch.
set layer [$tech findLayer $::env(PIN_LAYER)]
set spacing [$layer getSpacing]
set notches {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set notch [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      # open to the edges that the pin touches
      if {[$box xMin] == [$die xMin]} { lset notch 0 [$die xMin] }
      if {[$box yMin] == [$die yMin]} { lset notch 1 [$die yMin] }
      if {[$box xMax] == [$die xMax]} { lset notch 2 [$die xMax] }
      if {[$box yMax] == [$die yMax]} { lset notch 3 [$die yMax] }
      lappend notches $notch
    }
  }
}
if {![llength $notches]} {
  error "no signal pin on $::env(PIN_LAYER)"
}

# the die less every notch, as rectangles
set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach notch $notches {
  lassign $notch nx0 ny0 nx1 ny1
  set kept {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$nx0 >= $x1 || $nx1 <= $x0 || $ny0 >= $y1 || $ny1 <= $y0} {
      lappend kept $piece
      continue
    }
    set cx0 [expr {max($x0, $nx0)}]
    set cx1 [expr {min($x1, $nx1)}]
    if {$y0 < $ny0} { lappend kept [list $x0 $y0 $x1 $ny0] }
    if {$y1 > $ny1} { lappend kept [list $x0 $ny1 $x1 $y1] }
    set cy0 [expr {max($y0, $ny0)}]
    set cy1 [expr {min($y1, $ny1)}]
    if {$x0 < $cx0} { lappend kept [list $x0 $cy0 $cx0 $cy1] }
    if {$x1 > $cx1} { lappend kept [list $cx1 $cy0 $x1 $cy1] }
  }
  set pieces $kept
}

set rects ""
foreach piece $pieces {
  append rects "     RECT " [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}]] " ;\n"
}
set file [open $::env(VIEW_LEF)]
set lef [read $file]
close $file
set name [$layer getName]
set width [format %.3f [expr {double([$layer getWidth]) / $dbu}]]
set pattern "    LAYER $name ;\n     RECT \[^\n\]*;\n"
if {![regsub -- $pattern $lef "    LAYER $name DESIGNRULEWIDTH $width ;\n$rects" lef]} {
  error "no blockage on $name in $::env(VIEW_LEF)"
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $lef
close $file
puts "abstract: [llength $notches] pin notches on $name, [llength $pieces] blockage rectangles"
