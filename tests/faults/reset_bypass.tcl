# One clk_dsp flop takes its reset straight from the rst_dsp_n port, past
# the synchronizer.
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_FLOP)]
if {$flop eq "NULL"} {
  utl::error FLW 951 "No instance $::env(FAULT_FLOP)"
}
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect [[$block findBTerm rst_dsp_n] getNet]
write_db $::env(FAULT_DB_OUT)
exit
