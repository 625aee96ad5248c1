# Top size recovery

source [file join [file dirname [info script]] setup.tcl]

# the spine registers' fanout joins the grade's kept cones
set ::env(SIZE_RECOVERY_KEEP_FANOUT) [concat $::env(SIZE_RECOVERY_KEEP_FANOUT) $::env(SIZE_RECOVERY_KEEP_SPINE)]
source [file join $::env(FLOW_COMMON) resize.tcl]
