# Top clock trees and repair against them

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is far above the layer the tree is routed on.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder would put the SRAM on the tiles' macro tree, clocked well before the
# registers. Its clock pin is taken off for the build and hung on its clock gate again after, so
# that it sits on the register tree.
set sram_clock [[$block findInst $::env(SRAM_INSTANCE)] findITerm clk]
set sram_clock_net [$sram_clock getNet]
$sram_clock disconnect

# The SRAM's clock gate alone drives its clock pin, so it moves next to that pin. Legalization
# below finds it a site.
set sram_gate [[$sram_clock_net getFirstOutput] getInst]
set pin_box [$sram_clock getBBox]
$sram_gate setLocation [expr {[$pin_box xMax] + 1000}] [expr {[$pin_box yMin] - 1000}]

# Both trees from their pins: clk along the spine to the tiles and the top's registers, balanced
# against the tiles' insertion delay from their views, and fab_clk in the west column.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr $::env(CTS_NDR)
$sram_clock connect $sram_clock_net

# The tree builder legalizes its buffers outside every region, so the leaf buffers of the west
# column's registers landed in the spine beside it, and their leaf nets took a third of the spine's
# tracks there. A buffer whose loads all belong to one region joins it, at their centre, leaves
# first and then the levels above them.
proc group_of_loads {inst} {
  set groups {}
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      set group [$load getGroup]
      if {$group eq "NULL" || [[$load getMaster] isBlock]} {
        return ""
      }
      dict set groups [$group getName] $group
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[dict size $groups] != 1 || ![llength $xs]} {
    return ""
  }
  set count [llength $xs]
  list [lindex [dict values $groups] 0] [expr {[tcl::mathop::+ {*}$xs] / $count}] \
    [expr {[tcl::mathop::+ {*}$ys] / $count}]
}
set joined 0
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCoreAutoPlaceable]} continue
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    set target [group_of_loads $inst]
    if {$target eq ""} continue
    lassign $target group x y
    $group addInst $inst
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr joined
    set moved 1
  }
}
puts "clock buffers joined to the regions of their loads: $joined"
detailed_placement

# The SRAM's clock pin takes 25 fF, which the gate's weak output would drive with a 380 ps edge,
# over the slew limit, so a clock buffer drives it.
insert_buffer -net [$sram_clock_net getName] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
  -buffer_name sram_clock_buffer -net_name sram_clock

# Early port registers
# The tree reaches the listed registers about as late as the mean, later than the tiles' own
# registers, so hold repair padded every path from the tiles into them. A leaf buffer that clocks
# only such registers is fed from the level above its parent through a buffer of its own, which
# skips the parent's long wire and load. A leaf whose registers would then lead the mean arrival by
# more than EARLY_CLOCK_LEAD (ps) goes back, since port registers must stay within 5% of the period.
proc register_arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}
if {[info exists ::env(EARLY_CLOCK_REGISTERS)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early 0
  set back 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set sinks {}
    set others 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [[$iterm getInst] getName]
      lappend sinks [get_pins [string map {[ \\[ ] \\]} $sink]/CLK]
      if {![string match $::env(EARLY_CLOCK_REGISTERS) $sink]} {
        incr others
      }
    }
    if {![llength $sinks] || $others} continue
    set input [$inst findITerm A]
    set leaf_net [$input getNet]
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set parent [$driver getInst]
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    set name early_clock$early
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/A] \
      -buffer_cell $::env(EARLY_CLOCK_BUFFER) -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set lead [expr {$mean - [tcl::mathfunc::min {*}[register_arrivals $sinks]]}]
    if {$lead > $::env(EARLY_CLOCK_LEAD)} {
      set buffer_net [$input getNet]
      set buffer [[$buffer_net getFirstOutput] getInst]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      $input connect $leaf_net
      incr back
    }
    incr early
  }
  puts [format "leaf buffers of early registers moved up a level: %d, %d of them back (mean %.1f ps)" \
    [expr {$early - $back}] $back $mean]
  legalize
}

# Loop launch registers
# The decision-state copies launch the loop into every tile, whose capture registers sit about 185
# ps behind the tile's clock pin. The tree builder put them at the foot of the mid-spine branch,
# which it balanced against the monitor's gated registers beside them, so in release 1.5 they were
# clocked about 90 ps after the tiles' capture registers (runs/decision_loop.rst). They get a leaf
# buffer of their own, fed from LOOP_CLOCK_LEVELS levels above the leaf that held them. The paths
# into them keep over 150 ps of setup at 106G and 70 ps at 112G, and hold repair below pads their
# scan outputs.
if {[info exists ::env(LOOP_CLOCK_REGISTERS)]} {
  set loop_pins {}
  foreach inst [$block getInsts] {
    if {[string match $::env(LOOP_CLOCK_REGISTERS) [$inst getName]]} {
      lappend loop_pins [$inst findITerm CLK]
    }
  }
  set feed [[lindex $loop_pins 0] getNet]
  for {set level 0} {$level < $::env(LOOP_CLOCK_LEVELS)} {incr level} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  }
  set loop_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOOP_CLOCK_BUFFER)] clkbuf_loop_clk]
  set loop_net [odb::dbNet_create $block clknet_loop_clk]
  $loop_net setSigType CLOCK
  [$loop_buffer findITerm A] connect $feed
  [$loop_buffer findITerm Y] connect $loop_net
  set xs {}
  set ys {}
  foreach pin $loop_pins {
    $pin disconnect
    $pin connect $loop_net
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $loop_buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $loop_buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  puts [format "loop launch registers: %d on their own leaf, %d levels up, latest clock %.1f ps" \
    [llength $loop_pins] $::env(LOOP_CLOCK_LEVELS) \
    [tcl::mathfunc::max {*}[lmap pin $loop_pins {get_property [get_pins [string map {[ \\[ ] \\]} \
      [[$pin getInst] getName]]/CLK] arrival_max_rise}]]]
  legalize
}

# Scan chain ends
# The last register of each of the top's chains drives a scan_out port, so sign-off holds its clock
# within 5% of the period of the mean arrival, as it does every port register's. The chain ends
# where the stitching finds it: in the 112G layout of release 1.7 it was a register of a response
# FIFO slot, whose gate stands high on the tree, 35.4 ps ahead of the mean of clk at SS against 32
# at sign-off and 20.5 ps here (run top16-a). A register of clk that drives a port of
# PORT_CLOCK_PORTS through buffers alone, and whose clock leads the mean by more than PORT_CLOCK_LEAD
# (ps), gets clock buffers of its own in front of its clock pin, one at a time, at most three.
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || $inputs != 1} {
      return ""
    }
    set net [$input getNet]
  }
}
if {[info exists ::env(PORT_CLOCK_LEAD)] && $::env(PORT_CLOCK_LEAD) ne ""} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match $::env(PORT_CLOCK_PORTS) [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set register [port_register [$bterm getName]]
    if {$register eq ""} continue
    set clock_pin [get_pins [string map {[ \\[ ] \\]} [$register getName]]/CLK]
    if {[lsearch -exact [get_property [get_property $clock_pin clocks] name] clk] < 0} continue
    set lead [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
    set before $lead
    for {set count 0} {$count < 3 && $lead > $::env(PORT_CLOCK_LEAD)} {incr count} {
      set name port_clock$added
      insert_buffer -load_pins $clock_pin -buffer_cell $::env(PORT_CLOCK_BUFFER) -buffer_name $name -net_name $name
      set buffer [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
      lassign [$register getLocation] x y
      $buffer setLocation $x $y
      estimate_parasitics -placement
      set lead [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
      incr added
    }
    puts [format "port register %s of %s: clock %.1f ps ahead of the mean, %.1f ps after %d buffers" \
      [$register getName] [$bterm getName] $before $lead $count]
  }
  legalize
}

source [file join $::env(FLOW_COMMON) clock_repair.tcl]

# clock latency and port register arrivals
report_clock_latency >> [file join $::env(REPORTS_DIR) clock_skew.rpt]
report_clock_latency -include_internal_latency >> [file join $::env(REPORTS_DIR) clock_skew.rpt]
report_port_registers [file join $::env(REPORTS_DIR) clock_port_registers.rpt]
