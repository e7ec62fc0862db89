# After global placement in the 160 MHz grade: the idle handshake's cone
# under its pins, then scan stitching by location as in every variant
source [file join [file dirname [info script]] grade_idle_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
