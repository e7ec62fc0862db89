# The hold ECO on the flow's routed database (make eco), judged with the
# same limits, checks and settings as the flow's own sign-off and compared
# with the database that it started from. make signoff runs it with
# -D variant=base_eco.
include = "signoff/porthole_rx.toml"

# The ECO adds delay cells in free sites at SRAM inputs and routes only the
# nets whose pins changed, so the netlist may differ by buffers alone and no
# start cell moves.
[frozen]
start = "build/orfs/results/ihp-sg13g2/porthole_rx/$flow_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# The ECO's own bounds
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
