# Release 1.3: the metal-only ECO on release 1.2's signed-off database
# (make metal-eco), judged with the same limits, checks and settings as
# release 1.2 and compared with the database that it started from. make
# signoff runs it with -D variant=base_eco_metal -D flow_variant=rtl_1_3,
# so that equiv proves the patched netlist against release 1.3's RTL as
# synthesized, and rtl against the RTL itself.
include = "signoff/porthole_rx.toml"

[vars]
start_variant = "base_eco"

# The patch rewires spare cells that the base layers already hold, so every
# cell, fill cell and clock tree element stays where it was, and the grid's
# own layers keep every shape.
[frozen]
start = "build/orfs/results/ihp-sg13g2/porthole_rx/$start_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# The ECO's own bounds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A wrong patch: the drop flag's spare nand2 takes the lost record twice
# instead of the lost record and the dropped frame.
[[fault]]
name = "metal_wrong_net"
build = "openroad -exit -no_init tests/faults/metal_wrong_net.tcl"
fails = "equiv"
