# Placed timing at the slow corner
# One mode (PRX_MODE) with estimated wire parasitics. The worst endpoints are
# grouped by the unit that holds them: the first part of the instance name,
# or the first two inside the channelizer and the correlator.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(PRX_MODE)
read_sdc constraints/porthole_rx_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set file $::env(REPORTS_DIR)/placed_timing_$mode.rpt
# Setup binds at the slow corner and hold at the fast one, so the worst of
# both corners is reported.
report_wns -max -digits 3 > $file
report_tns -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout >> $file
set report [open $file a]

# Worst endpoints by unit
set paths [find_timing_paths -path_delay max -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
array set worst {}
array set failing {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set parts [split [lindex [split $pin /] 0] .]
  set unit [lindex $parts 0]
  if {[llength $parts] == 1} {
    set unit top
  } elseif {$unit in {u_channelizer u_correlator} && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  set slack [get_property $path slack]
  if {![info exists worst($unit)]} {
    set worst($unit) [list $slack [get_full_name [get_property $path startpoint]] $pin]
    set failing($unit) 0
  }
  if {$slack < 0} {
    incr failing($unit)
  }
}
puts $report "\nunit                 worst slack  failing  worst path"
foreach unit [lsort [array names worst]] {
  lassign $worst($unit) slack from to
  puts $report [format "%-20s %11.3f %8d  %s -> %s" $unit $slack $failing($unit) $from $to]
}
close $report

report_checks -path_delay max -path_group clk_dsp -group_path_count 5 \
  -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/placed_paths_$mode.rpt
