# Tile routing, fill and supply connections

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_COMMON) route.tcl]
