# Fanout left by timing repair
# repair_timing at global route can leave a buffer one load over the fanout
# limit, so the design's limits are repaired once more on the router's
# wires, and the router takes up what moved.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# Clock edges on the router's wires
# The router can take a clock net round a macro on up to twice the wire that
# placement estimated (a clk_ring branch went from 110 to 196 fF), and the
# far pins of a buffer sized for the estimate then see a slow edge (192 ps at
# the typical corner against the limit of 150 ps in a trial). Every clock
# buffer whose loads see more than 150 ps at the slow corner moves up one
# size, the router takes up the change, and hold is repaired again on the
# new edges.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
estimate_parasitics -global_routing
foreach inst [[ord::get_db_block] getInsts] {
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [sta::find_net [$output getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 0.150} {
    lappend resized [list [$inst getName] [lindex $sizes $index+1] $worst]
  }
}
if {[llength $resized]} {
  global_route -start_incremental
  foreach entry $resized {
    lassign $entry name master worst
    utl::info FLW 948 [format "%s to %s, %.3f ns at its loads" $name $master $worst]
    replace_cell $name $master
  }
  detailed_placement
  global_route -end_incremental

  # Repair stops with EST-0104 on the router's estimate after a cell swap
  # unless a placement estimate comes first.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper -hold
  detailed_placement
  global_route -end_incremental
}

# Timing at global route
# Read from the router's own wires, which the database does not keep, so it
# is written here. Setup at the slow corner, hold at the fast one, with the
# flow's constraints (test inputs free).
estimate_parasitics -global_routing
set file $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set report [open $file w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# Clock arrivals at global route
# Latest and earliest register clock pin of each clock at the slow corner,
# on the router's wires.
source /opt/signoff/sdc.tcl
set report [open $file a]
dict for {clock pins} [::clock_arrival::latencies] {
  set values {}
  dict for {pin corners} $pins {
    if {[dict exists $corners slow] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend values [dict get $corners slow]
    }
  }
  if {[llength $values]} {
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts $report [format "clock %-8s registers %5d latest %.3f ns skew %.3f ns" $clock [llength $values] \
      [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
  }
}
close $report
