# Timing of the metal ECO's paths in one mode
# The SRAM input table comes from the hold ECO's own script, which also
# extracts the layout and reads the mode's constraints. Each used spare's
# output is then timed through at both corners, setup and hold.

set ::env(PRX_ECO_DB) $::env(RESULTS_DIR)/6_final.odb
set ::env(PRX_ECO_TABLE) $::env(REPORTS_DIR)/sram_after_$::env(PRX_MODE).tsv
source [file join [file dirname [info script]] eco_slack.tcl]

# Used spares, and the drivers that they load
# A driver's other paths slow down by the spare's pin and the new wire, so
# they are timed too.
set outputs {}
set drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set used 1
    }
  }
  if {!$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match spare_*_tie* [[$driver getInst] getName]]} {
        lappend drivers [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      }
    }
  }
}
if {[llength $outputs] == 0} {
  error "no used spare cell found"
}

set base $::env(REPORTS_DIR)/metal_paths_$::env(PRX_MODE)
set lines [list [format "%-8s %-40s %-6s %10s %10s  %s" $::env(PRX_MODE) "through" corner "setup ns" "hold ns" endpoint]]
foreach pin [concat $outputs [lsort -unique $drivers]] {
  foreach corner {slow fast} {
    set slacks {}
    set endpoints {}
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -corner $corner]
      if {[llength $paths] == 0} {
        error "no $side path through [get_full_name $pin] at the $corner corner"
      }
      set path [lindex $paths 0]
      lappend slacks [format %.3f [get_property $path slack]]
      lappend endpoints [get_full_name [get_property $path endpoint]]
      report_checks -through $pin -path_delay $side -corner $corner -fields {slew cap} -digits 3 >> $base.rpt
    }
    lappend lines [format "%-8s %-40s %-6s %10s %10s  %s" "" [get_full_name $pin] $corner {*}$slacks \
      [join [lsort -unique $endpoints] ", "]]
  }
}
set table [open $base.txt w]
puts $table [join $lines \n]
close $table
