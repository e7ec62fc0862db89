# Endpoint slack table of one mode at one corner, in a timing-only session
#
# openroad -exit -no_init scripts/endpoint_slack.tcl, with the environment:
#   PRX_ES_LIBS    Liberty files of the corner (standard cells and SRAMs)
#   PRX_ES_ODB     the database, PRX_ES_SPEF its parasitics at that corner
#   PRX_ES_SDC     the mode's SDC, PRX_DSP_PERIOD_NS the grade's period
#   PRX_ES_DELAY   max (setup, recovery) or min (hold, removal)
#   PRX_ES_SLACK_MAX  endpoints under this slack are listed (default 0)
#   PRX_ES_OUT     the table: one row an endpoint under that slack, worst
#                  path only, tab-separated: slack, check, start, end,
#                  start clock, end clock, the capture clock's delay, and
#                  the path's pins as pin|cell|arrival
# Written for the speed grade's study (runs/speed-1.rst) and the grade's
# runs; scripts/endpoint_classes.py sorts the rows into classes.

foreach lib $::env(PRX_ES_LIBS) {
  read_liberty $lib
}
read_db $::env(PRX_ES_ODB)
read_spef $::env(PRX_ES_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::PRX_DSP_PERIOD_NS $::env(PRX_DSP_PERIOD_NS)
read_sdc $::env(PRX_ES_SDC)
set_propagated_clock [all_clocks]

set delay $::env(PRX_ES_DELAY)
set out [open $::env(PRX_ES_OUT) w]
set slack_max 0
if {[info exists ::env(PRX_ES_SLACK_MAX)]} {
  set slack_max $::env(PRX_ES_SLACK_MAX)
}
set count 0
foreach path [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set sclk [get_property $path startpoint_clock]
  set eclk [get_property $path endpoint_clock]
  set role [$path check_role]
  set row [list [format %.4f $slack] $role [get_full_name $start] [get_full_name $end] \
    [expr {$sclk eq "" ? "-" : [get_name $sclk]}] [expr {$eclk eq "" ? "-" : [get_name $eclk]}] \
    [format %.4f [$path target_clk_delay]]]
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell "-"
    if {![$pin is_top_level_port]} {
      set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    }
    lappend points "[get_full_name $pin]|$cell|[format %.4f [get_property $point arrival]]"
  }
  lappend row [join $points " "]
  puts $out [join $row \t]
  incr count
}
close $out
puts "endpoint_slack: $count endpoints with $delay slack under $slack_max ns"

# SRAM read paths, with PRX_ES_SRAMS=1: for each macro, the worst path from
# its A_CLK with both clock paths expanded (PRX_ES_OUT.srams)
if {[info exists ::env(PRX_ES_SRAMS)] && $::env(PRX_ES_SRAMS)} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  set file $::env(PRX_ES_OUT).srams
  file delete $file
  foreach name $names {
    report_checks -from [get_pins "$name/A_CLK"] -path_delay $delay -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 >> $file
  }
  puts "endpoint_slack: SRAM read paths in $file"
}
