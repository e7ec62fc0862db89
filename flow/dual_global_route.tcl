# Before global route in the one layout
source [file join [file dirname [info script]] global_route.tcl]

# Repair at global route without buffering
# The flow's repair after global routing, with setup pushed to 0.5 ns
# above zero on 1,803 endpoints, inserted 897 buffers in release 1.4, and
# its buffering put ten buf_1 in a row, one load each, on the worst path.
# Here the repair only sizes, swaps pins and clones, towards a smaller
# setup margin. repair_design before it still buffers long nets for slew
# and capacitance.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  set saved $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(PRX_GRT_SETUP_MARGIN)
  flow_repair_timing_helper -skip_buffering {*}$args
  set ::env(SETUP_SLACK_MARGIN) $saved
}
