# Rebuffer chains
# repair_timing can string dozens of buffers on a side path and then still
# fail it: one run put 33 in a row between the frame input and the FIR and
# missed by 0.54 ns. Every rebuffer that drives or follows another one goes,
# and setup is repaired once more.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours [[$other getInst] getName]
        }
      }
    }
    if {[lsearch -glob $neighbours rebuffer*] >= 0} {
      lappend chained [$inst getName]
    }
  }
  utl::info FLW 943 "[llength $chained] chained rebuffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
