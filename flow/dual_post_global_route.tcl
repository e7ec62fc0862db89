# After global route in the one layout
source [file join [file dirname [info script]] post_global_route.tcl]

# Buffer chains on the router's wires
estimate_parasitics -global_routing
source [file join [file dirname [info script]] buffer_chains.tcl]
buffer_chains::report 0.3 $::env(REPORTS_DIR)/5_1_grt_chains.txt 5_1_grt
