# Floorplan additions: the monitor keep-out and the scan flops

source [file join [file dirname [info script]] monitor_keepout.tcl]
source [file join [file dirname [info script]] scan_replace.tcl]
