# Buffer chains of one stage's database in func mode (flow/buffer_chains.tcl)
# Before routing the parasitics are estimated from placement, after it they
# are extracted, as flow/report_stage.tcl does.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PRX_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/${stage}_chains.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set text [read [set channel [open $spef]]]
    close $channel
    set channel [open $::env(REPORTS_DIR)/${stage}_chains_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $::env(REPORTS_DIR)/${stage}_chains_$corner.spef
  }
}
# Clocks are ideal at placement, as the flow times them there
source /opt/signoff/sdc.tcl
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/porthole_rx_func.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] buffer_chains.tcl]
buffer_chains::report 0.3 $::env(REPORTS_DIR)/${stage}_chains.txt $stage
