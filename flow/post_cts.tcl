# After the tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
::clock_trunk::attach_macros
::clock_trunk::split_fanout

# The 160 MHz grade moves clock leaf buffers that the tree builder left far
# from their registers to them (flow/clock_leaves.tcl).
if {$::env(PRX_GRADE) == 160} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  clock_leaves::run $::env(PRX_LEAF_DISTANCE_UM)
}

# Clock buffer sizes
source [file join [file dirname [info script]] clock_sizing.tcl]
clock_sizing::run

# Clock gate outputs
# A gate is a drive-1 cell, good for about 18 fF at the slow corner (the same
# 130 ps edge as the buffers). Where its tree loads it more, a buffer beside
# the gate, sized for the load, takes the net over.
set gate_limit 17.7e-15
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set load [clock_sizing::load $net]
  if {$load <= $gate_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [clock_sizing::pick $load] -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_gate_out -net_name clk_gate_out
}

# Balance
# Latencies come from the sign-off helper that the SDC sources too.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run
source [file join [file dirname [info script]] clock_taps.tcl]
clock_taps::run
if {$::env(PRX_GRADE) == 160} {
  source [file join [file dirname [info script]] grade_sram_clock.tcl]
  grade_sram_clock::run [expr {$::env(PRX_SRAM_LEAD_NS) * 1e-9}]
}
detailed_placement

# Constraints on the built tree
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again now. ORFS has unset
# SDC_FILE by this stage, hence a name of our own. The test inputs are freed
# again as after floorplanning, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(PRX_FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# The 160 MHz grade holds every net's edge to a tenth of its period
# (flow/grade_resize.tcl) on the built tree too, ahead of timing repair.
if {$::env(PRX_GRADE) == 160} {
  set_max_transition $::env(PRX_FLOW_MAX_SLEW_NS) [current_design]
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}

# Repair after the tree
# Setup at the slow corner and hold at the fast one, in the same pass.
repair_timing_helper

# Rebuffer chains
# repair_timing can string dozens of buffers on a side path and then still
# fail it (flow/rebuffer_chains.tcl). Every rebuffer that drives or follows
# another one goes, and setup is repaired once more.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  remove_rebuffer_chains
  estimate_parasitics -placement
  repair_timing_helper -hold
}

# Hold left over
# repair_timing can leave an endpoint short of its margin (RSZ-0064), such as
# a scan input whose driver also feeds a critical path. Each gets a delay cell
# of its own in front of the pin, where setup has room for it. The tool
# crashes unless the names are given; it numbers them itself.
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] > 1.0} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [get_full_name $pin]] \
      -buffer_name hold_pin -net_name hold_pin
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
