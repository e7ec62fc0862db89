# Workload power of a database before sign-off, at the typical corner
# Takes the pin activity of an earlier sign-off run's gate-level workload
# (its activity/activity.tcl). Clock cells that the earlier netlist did not
# have take the activity of the first register clock pin below them, so a
# gated branch keeps its gate's rate. Run in openroad with DB, SPEF (or empty
# for placement parasitics), MACRO_LIBS, ACTIVITY and POWER_TABLE set.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach file [lsort [glob $::env(MACRO_LIBS)/*.lib]] {
  read_liberty $file
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/porthole_rx_func.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(ACTIVITY)

proc sink_activity {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($name)]} {
      return $::so::activity($name)
    }
  }
  if {$depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL"} {
      set output [[$iterm getInst] findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [sink_activity [$output getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Clock cells new since the activity run
set mapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[info exists ::so::activity([string map {\\ {}} [$inst getName]].X)]} {
    continue
  }
  set found [sink_activity [$output getNet] 0]
  if {$found eq ""} {
    continue
  }
  foreach pin {A X} {
    sta::set_power_pin_activity [get_pins "[$inst getName]/$pin"] {*}$found
  }
  incr mapped
}
puts "clock cells given their registers' activity: $mapped"

set out [open $::env(POWER_TABLE) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out
report_power
