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
proc endpoint_slacks {side corner pins file} {
  report_checks -path_delay $side -corner $corner -to $pins -format end \
    -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $file
  set channel [open $file]
  set slacks [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) \(RM_IHPSG13_\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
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
