# After global placement in the one layout: the idle handshake under its
# pins and the frame counter beside the frame input, then scan stitching
# by location as in every variant
source [file join [file dirname [info script]] grade_idle_place.tcl]
source [file join [file dirname [info script]] frame_counter_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
