# Flat netlist from the wrapped-operator synthesis (yosys -c)
# The netlist keeps every architecture of every operator as a module of
# its own; only the instantiated ones stay, and they are flattened into
# porthole_rx under the wrapper's instance name.
yosys -import

foreach lib $::env(PRX_LIBS) {
  read_liberty -lib $lib
}
read_verilog $::env(PRX_NETLIST_IN)
hierarchy -check -top porthole_rx
flatten
opt_clean -purge
splitnets
opt_clean -purge
check -assert -mapped
tee -o $::env(PRX_STAT) stat -liberty [lindex $::env(PRX_LIBS) 0]
write_verilog -noattr -noexpr -nohex -nodec $::env(PRX_NETLIST_OUT)
