source [file dirname [info script]]/bands.tcl
source [file dirname [info script]]/scan_stitch.tcl
