# Rows around the macros
# The kit has no tap cells. Rows stop a halo short of every macro, which keeps
# the pin edge clear for the router's access to the macro pins.

source [file join [file dirname [info script]] geometry.tcl]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
