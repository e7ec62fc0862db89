# Global routing resources during placement
# The placer reads these adjustments too and inflates cells where they are
# steep, so placement gets a moderate, even one. The router's own figures per
# layer are set in global_route.tcl.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
