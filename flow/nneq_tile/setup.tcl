# Tile setup, read by every layout stage

source [file join $::env(FLOW_COMMON) setup.tcl]
