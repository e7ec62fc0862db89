# After the tree in the one layout
source [file join [file dirname [info script]] post_cts.tcl]

# Buffer chains after repair
source [file join [file dirname [info script]] buffer_chains.tcl]
buffer_chains::report 0.3 $::env(REPORTS_DIR)/4_cts_chains.txt 4_cts
