# Timing of one stage's database in one mode, at both corners
# PRX_STAGE names the database (4_cts, 5_route, 6_final) and PRX_MODE the SDC.
# Before routing the parasitics are estimated from placement. A routed
# database is extracted, and the capacitance is spread by 12% either way for
# the slow and the fast corner, the spread of the kit's other rule sets.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PRX_STAGE)
set mode $::env(PRX_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
if {$routed} {
  set spef $::env(RESULTS_DIR)/${stage}_nominal.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set text [read [set channel [open $spef]]]
    close $channel
    set channel [open $::env(RESULTS_DIR)/${stage}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
  }
}

set ::clock_tree_built 1
read_sdc constraints/porthole_rx_$mode.sdc
set_propagated_clock [all_clocks]
if {!$routed} {
  estimate_parasitics -placement
}

set file $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt
set report [open $file w]
puts $report "$stage, $mode mode"

# Slack by corner
puts $report [format "\n%-6s %10s %10s %8s %10s %10s %8s" corner "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing]
foreach corner {slow fast} {
  set line [list $corner]
  foreach side {max min} {
    set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    lappend line [sta::worst_slack -$side -corner $corner] \
      [sta::total_negative_slack -$side -corner $corner] $failing
  }
  puts $report [format "%-6s %10.3f %10.3f %8d %10.3f %10.3f %8d" {*}$line]
}

# Clock arrival at the registers and macros
# Skew here is the whole spread of the sinks' latencies, wider than what any
# one path sees.
set macros [::clock_arrival::macros]
puts $report [format "\n%-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
dict for {clock pins} [::clock_arrival::latencies] {
  foreach kind {registers macros} {
    set times [dict create]
    dict for {pin corners} $pins {
      set is_macro [expr {[[[$pin instance] cell] name] in $macros}]
      if {$is_macro != ($kind eq "macros")} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set min [tcl::mathfunc::min {*}$values]
      set max [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-9s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
        [llength $values] [expr {$min * 1e9}] [expr {$mean * 1e9}] [expr {$max * 1e9}] \
        [expr {($max - $min) * 1e9}]]
    }
  }
}
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/${stage}_setup_$mode.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/${stage}_hold_$mode.rpt
puts [read [set channel [open $file]]]
close $channel
