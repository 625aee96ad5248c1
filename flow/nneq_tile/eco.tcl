# Timing repair on the routed tile

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_COMMON) eco.tcl]
