# Clock cells of a database: level by name, fanout, input, pin load and wire
# Run in openroad with DB, SPEF (or empty for placement parasitics), MACRO_LIBS
# (a folder of typical macro Liberty files) and CLOCK_TABLE set.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach file [lsort [glob $::env(MACRO_LIBS)/*.lib]] {
  read_liberty $file
}
read_db $::env(DB)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

set scene [sta::cmd_scene]
set out [open $::env(CLOCK_TABLE) w]
puts $out "instance\tmaster\tclass\tfanout\tinput_ff\tload_pin_ff\twire_ff"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set name [$inst getName]
  set class other
  foreach {pattern label} {clock_trunk_* trunk clock_tap_* tap clock_delay* tap_delay delaybuf_* balance
      clkbuf_leaf_* leaf clkbuf_* tree clk_gate_out* gate_out clock_macro_* macro clock_split_* split} {
    if {[string match $pattern $name]} {
      set class $label
      break
    }
  }
  if {$master eq "sg13g2_slgcp_1"} {
    set class gate
  }
  set net [sta::find_net [$output getName]]
  set fanout 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  set input 0
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  if {$pin ne "NULL"} {
    set port [[sta::find_liberty_cell $master] find_liberty_port [[$pin getMTerm] getName]]
    if {$port ne "NULL"} {
      set input [$port capacitance NULL max]
    }
  }
  puts $out [join [list $name $master $class $fanout [expr {$input * 1e15}] \
    [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]] \t]
}
close $out
