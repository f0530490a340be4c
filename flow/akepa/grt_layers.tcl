# Layer adjustments, then the long wires split ahead of the global route
source [file join [file dirname [info script]] grt_adjust.tcl]
source [file join [file dirname [info script]] long_wires.tcl]
