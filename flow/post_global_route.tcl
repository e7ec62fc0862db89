# Fanout left by timing repair
# repair_timing at global route can leave a buffer one load over the fanout
# limit, so the design's limits are repaired once more on the router's
# wires, and the router takes up what moved.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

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
