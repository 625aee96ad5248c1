# Threshold-voltage recovery on the routed database, with extracted parasitics read: every cell of
# the fast flavour goes back to the slow one of the same footprint where all paths through it, and
# through the cells that drive it, keep their margins. Nothing moves and no wire changes.
#
# VT_RECOVERY is FROM:TO, the suffixes of the two flavours (SL:L). VT_RECOVERY_SETUP_MARGIN and
# VT_RECOVERY_HOLD_MARGIN are in ps. A swap that leaves a margin short is kept only where the
# slack it would cost was already under the margin and does not fall. The report lists every cell
# that stays, with its slacks, and the hold ends of those cells.

lassign [split $::env(VT_RECOVERY) :] vt_from vt_to
set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(VT_RECOVERY_HOLD_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]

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

# candidates, most setup slack first, so that the cells that least need the flavour go first
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match "*_ASAP7_75t_$vt_from" $name]} continue
  set target [regsub "_$vt_from\$" $name "_$vt_to"]
  if {[$db findMaster $target] eq "NULL"} continue
  set pins [recovery_pins $inst]
  lassign [recovery_slacks $pins] setup hold
  lappend candidates [list $setup [$inst getName] $name $target]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt recovery: [llength $candidates] cells of flavour $vt_from, setup margin $setup_margin ps, hold margin $hold_margin ps"

set swapped 0
set kept {}
foreach candidate $candidates {
  lassign $candidate first_setup inst_name from to
  set inst [$block findInst $inst_name]
  set pins [recovery_pins $inst]
  lassign [recovery_slacks $pins] setup_before hold_before
  replace_cell $inst_name $to
  lassign [recovery_slacks $pins] setup_after hold_after
  set setup_ok [expr {$setup_after >= $setup_margin || $setup_after >= $setup_before}]
  set hold_ok [expr {$hold_after >= $hold_margin || $hold_after >= $hold_before}]
  if {$setup_ok && $hold_ok} {
    incr swapped
  } else {
    replace_cell $inst_name $from
    lappend kept [list $inst_name $from $setup_before $setup_after $hold_before]
  }
}

# report
set report [open [file join $::env(REPORTS_DIR) vt_recovery.rpt] w]
set total 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match "*FILLER*" [$master getName]] ||
      [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} continue
  incr total
  if {[string match "*_ASAP7_75t_$vt_from" [$master getName]]} {
    incr fast
  }
}
puts $report [format "vt recovery: %d of %d %s cells back to %s, %d kept; %s share of the logic cells %.1f%% (%d of %d)" \
  $swapped [llength $candidates] $vt_from $vt_to [llength $kept] $vt_from [expr {$total ? 100.0 * $fast / $total : 0}] \
  $fast $total]
puts $report [format "%-70s %-24s %10s %10s %10s" cell master setup_ps lvt_setup hold_ps]
foreach entry [lsort -real -index 2 $kept] {
  puts $report [format "%-70s %-24s %10.1f %10.1f %10.1f" {*}$entry]
}
close $report
puts "vt recovery: $swapped of [llength $candidates] cells swapped back, [llength $kept] kept ($fast of $total logic cells)"
