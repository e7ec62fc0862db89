# Global routing resources for the router
# Metal2 carries the cells' pin access, so it is held back hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Names
# A parasitics file names a net's inner nodes NET:INDEX, so a net named
# exactly like an instance is read back as that instance's pins and loses its
# parasitics. Such nets get a suffix. The scan
# port buffers and their nets carry the port's bit in brackets, which the
# parasitics reader takes for a bus: the bit goes into the name instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\](_\w+)$} [$object getName] -> port bit suffix]} {
    $object rename "${port}_$bit$suffix"
  }
}

# Repair against the extracted layer values
source [file join [file dirname [info script]] layer_rc.tcl]

# Repair margins
# With the layer values above the estimate follows extraction on long nets,
# but the short nets at SRAM pins came out up to 25% over it (cts-4 and
# route-5: a macro input at 0.637 ns against 0.595, an output at 66 fF
# against 64, both missed with 15% in hand). The repair after global
# routing keeps 30%. Earlier stages keep the flow's default.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
