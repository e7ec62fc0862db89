# Hold and setup slack at every SRAM input of one database in one mode
# Writes PRX_ECO_TABLE: pin, hold slack at the fast corner, setup slack at
# the slow corner (ns). The layout is extracted as sign-off extracts it: the
# kit's nominal rules, with 12% more and less capacitance for the slow and
# the fast corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRX_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(PRX_ECO_TABLE)]_nominal.spef
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [file rootname $::env(PRX_ECO_TABLE)]_$corner.spef
  set channel [open $file w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
  read_spef -corner $corner $file
}

set ::clock_tree_built 1
read_sdc constraints/porthole_rx_$::env(PRX_MODE).sdc
set_propagated_clock [all_clocks]

# SRAM inputs
# The BIST inputs and A_DLY are tied off in the wrapper and have no paths.
set pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {![string match *CLK $name] && ![string match *BIST* $name] && ![string match *DLY $name]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "no SRAM input pins found"
}

# Worst path to each pin, read from the endpoint summary
proc endpoint_slacks {side corner pins file {cells RM_IHPSG13_}} {
  report_checks -path_delay $side -corner $corner -to $pins -format end \
    -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $file
  set channel [open $file]
  set slacks [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp "^(\\S+) \\(${cells}\\S+\\)\\s+\\S+\\s+\\S+\\s+(\\S+) \\((MET|VIOLATED)\\)\$" $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  close $channel
  return $slacks
}
set base [file rootname $::env(PRX_ECO_TABLE)]
set hold [endpoint_slacks min fast $pins ${base}_hold.rpt]
set setup [endpoint_slacks max slow $pins ${base}_setup.rpt]
if {[dict size $hold] == 0 || [dict size $hold] != [dict size $setup]} {
  error "SRAM input slack: [dict size $hold] hold and [dict size $setup] setup endpoints read"
}

set table [open $::env(PRX_ECO_TABLE) w]
dict for {pin slack} $hold {
  puts $table "$pin $slack [dict get $setup $pin]"
}
close $table
utl::info FLW 960 "[dict size $hold] SRAM inputs timed in $::env(PRX_MODE) mode"

# Register inputs near the hold bar (the one layout)
# The ECO's clock pin moves change register arrivals, so the one layout's
# ECO also times every other data input: each one under twice the bar at the
# fast corner goes into PRX_ECO_REGISTER_TABLE with its setup slack. An
# empty table is a result too.
if {[info exists ::env(PRX_ECO_REGISTER_HOLD_NS)] && $::env(PRX_ECO_REGISTER_HOLD_NS) ne ""} {
  set limit [expr {2 * $::env(PRX_ECO_REGISTER_HOLD_NS)}]
  set file ${base}_register_hold.rpt
  report_checks -path_delay min -corner fast -format end -slack_max $limit \
    -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $file
  set channel [open $file]
  set register_hold [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) \(sg13g2_\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      if {![dict exists $register_hold $pin] || $slack < [dict get $register_hold $pin]} {
        dict set register_hold $pin $slack
      }
    }
  }
  close $channel
  set register_setup [dict create]
  if {[dict size $register_hold]} {
    set register_setup [endpoint_slacks max slow [get_pins [dict keys $register_hold]] ${base}_register_setup.rpt sg13g2_]
  }
  set table [open $::env(PRX_ECO_REGISTER_TABLE) w]
  dict for {pin slack} $register_hold {
    if {![dict exists $register_setup $pin]} {
      error "register input $pin: hold slack read, no setup slack"
    }
    puts $table "$pin $slack [dict get $register_setup $pin]"
  }
  close $table
  utl::info FLW 968 "[dict size $register_hold] register inputs under $limit ns of hold slack in $::env(PRX_MODE) mode"
}
