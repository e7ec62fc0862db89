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

# Repair margins
# The repair after global routing reads the router's estimate. On the routed
# and extracted layout the long nets from band 1 to band 2 came out up to
# 31% over it (3.25 ns against the 2.51 ns slew limit, 393 fF against 300),
# so this repair keeps 30% in hand. Earlier stages keep the flow's default.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
