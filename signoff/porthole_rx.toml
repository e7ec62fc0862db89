# porthole_rx at 140 MHz (clk_dsp 7.143 ns): releases 1.0 to 1.3
include = "signoff/porthole_rx_common.toml"
design = "design.json"
patience = 4

# The flow's variant, and the variant whose layout is judged: make signoff
# builds "base" and judges its ECO, "base_eco", which keeps the synthesis
[vars]
flow_variant = "base"
variant = "base"

[files]
synth = "build/orfs/results/ihp-sg13g2/porthole_rx/$flow_variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/porthole_rx/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/porthole_rx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/porthole_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porthole_rx_shift.sdc"]

# Workload power at the typical corner, 15% below the 93.7 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 80
