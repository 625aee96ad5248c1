# Scan chains by location, scan_in[k] to scan_out[k]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set top [[$block getCoreArea] yMax]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chain_orders {}

# Chain k takes the k-th share of the flops from west to east. The flops of each clock gate in
# that share form one run, north to south through one half of the share and back north through the
# other, in strips that alternate direction, so that the chain's ends lie near the pins on the north
# edge. A scan hop from one gate's flops to another's shares little more than the root of the clock
# tree, so the on-chip variation of both branches counts against its hold, and such hops took most
# of the tile's hold buffers while chains were stitched by location alone.

# the order of a group of flops: strips counted from the north (down) or from the south (up)
proc strip_order {group direction top strip} {
  set keyed {}
  foreach flop $group {
    lassign $flop x y inst
    if {$direction eq "down"} {
      set band [expr {($top - $y) / $strip}]
    } else {
      set band [expr {$y / $strip}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# the clock gate, or else the port, that drives a flop's clock pin through buffers and inverters
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {![regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# With SCAN_CHAIN_CLOCKS, chain k holds the flops clocked from the k-th clock port of that list
# instead, in the order of a nearest-neighbour walk from its scan input pin through the flops of
# one clock gate after another.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from a flop of another clock or from an
# asynchronous input, through inverters and buffers at most. No chain may end on one, since its output would then reach the next
# chain's capture without the synchronizer.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::env(SCAN_ASYNC_INPUTS)}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_port [$driver getInst]] ne [clock_port $inst]}]
    }
    if {![regexp {^(INV|BUF)} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc nearest_walk {group x y} {
  set order {}
  while {[llength $group]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $group {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $group $best] x y inst
    lappend order $inst
    set group [lreplace $group $best $best]
  }
  return $order
}

if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain 0
  foreach port $::env(SCAN_CHAIN_CLOCKS) {
    set group {}
    foreach flop $flops {
      if {[clock_port [lindex $flop 2]] eq $port} {
        lappend group $flop
      }
    }
    set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set by_gate {}
    foreach flop $group {
      dict lappend by_gate [clock_gate [lindex $flop 2]] $flop
    }
    set order {}
    foreach gate [lsort [dict keys $by_gate]] {
      set walk [nearest_walk [dict get $by_gate $gate] $x $y]
      lappend order {*}$walk
      set box [[lindex $walk end] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chain_orders $order
    incr chain
  }
} else {
  set chains $::env(SCAN_CHAINS)
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set halves {}
    for {set index $first} {$index <= $last} {incr index} {
      set flop [lindex $flops $index]
      dict lappend halves [clock_gate [lindex $flop 2]] [expr {$index < $middle ? "west" : "east"}] $flop
    }
    set runs {}
    dict for {gate members} $halves {
      set west {}
      set east {}
      set north 0
      foreach {half flop} $members {
        lappend $half $flop
        set north [expr {max($north, [lindex $flop 1])}]
      }
      lappend runs [list $north $west $east]
    }

    # Runs go from the northernmost gate south and alternate their sense, so that each one starts
    # near where the one before it ended.
    set order {}
    set sense 0
    foreach run [lsort -integer -decreasing -index 0 $runs] {
      lassign $run north west east
      if {$sense} {
        lappend order {*}[strip_order $east down $top $strip] {*}[strip_order $west up $top $strip]
      } else {
        lappend order {*}[strip_order $west down $top $strip] {*}[strip_order $east up $top $strip]
      }
      set sense [expr {!$sense}]
    }
    lappend chain_orders $order
  }
}

set chain 0
foreach order $chain_orders {
  # scan input port to the first flop, each flop to the next
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The port's buffer, or else the port itself, moves from the tie cell to the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {!$loads} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
