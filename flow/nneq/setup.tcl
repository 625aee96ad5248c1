# Top setup, read by every layout stage

source [file join $::env(FLOW_COMMON) setup.tcl]

# New cells join no region, and the placer keeps cells of the top level out of every region. A
# cell that stands in a region, or a port buffer whose pin lies on the region's edge, joins it.
proc join_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
          foreach bterm [$net getBTerms] {
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
              set inside 1
            }
          }
        }
        if {$inside} {
          $group addInst $inst
        }
      }
    }
  }
}

# Cells that a repair adds join their region before they are legalized.
proc legalize {} {
  join_regions
  detailed_placement
}

# Clock arrival at the port registers against the mean over all registers of the compute clock,
# at the corner that is loaded first.
proc report_port_registers {file} {
  set all {}
  set ports {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    lappend all $arrival
    set name [get_property [get_property $pin instance] full_name]
    foreach pattern $::env(PORT_REGISTERS) {
      if {[string match $pattern $name]} {
        lappend ports [list $arrival $name]
        break
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set ports [lsort -real -index 0 $ports]
  set report [open $file w]
  puts $report [format "mean clock arrival at %d registers of clk: %.1f ps" [llength $all] $mean]
  puts $report [format "%d port registers: earliest %.1f ps (%s), latest %.1f ps (%s)" [llength $ports] \
    [lindex $ports 0 0] [lindex $ports 0 1] [lindex $ports end 0] [lindex $ports end 1]]
  puts $report [format "largest distance from the mean: %.1f ps" \
    [expr {max($mean - [lindex $ports 0 0], [lindex $ports end 0] - $mean)}]]
  close $report
  set file [open $file]
  puts [read $file]
  close $file
}
