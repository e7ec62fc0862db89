# Placed-design checks
# Reads the placed database with one mode's SDC (PRX_MODE) and fails on a
# constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply. The verdict goes to check_place_MODE.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(PRX_MODE)
set failures {}
set report_file $::env(REPORTS_DIR)/check_place_$mode.rpt
file delete $report_file

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraints
# with_output_to_variable runs its body in a scope of its own and swallows
# errors, so the file name is global and the error is caught here.
set ::sdc_file constraints/porthole_rx_$mode.sdc
with_output_to_variable sdc_log {
  if {[catch {read_sdc $::sdc_file} message]} {
    puts "ERROR $message"
  }
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA|Warning:|ERROR} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
    -generated_clocks
}
puts $setup_log
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_log] "\n"] 0]"
}

# Only the reset ports may lack an input delay, because they are asynchronous.
with_output_to_variable input_log {
  check_setup -verbose -no_input_delay
}
set resets {rst_dsp_n rst_adc_n rst_sys_n rst_ring_n}
foreach line [lrange [split [string trim $input_log] "\n"] 1 end] {
  set port [string trim $line]
  if {$port ni $resets} {
    lappend failures "input $port has no input delay"
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  set grid [expr {round(0.005 * $dbu)}]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the 5 nm grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [lindex $macros $i]
    set second [lindex $macros $j]
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "$open_supplies supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

set report [open $report_file w]
foreach failure $failures {
  puts $report "fail: $failure"
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
puts "check_place $mode: [expr {[llength $failures] ? "[llength $failures] failures" : "pass"}]"
