# Top size recovery

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_COMMON) resize.tcl]
