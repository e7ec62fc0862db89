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
