# porthole_rx, release 1.5: the one layout at 140 MHz (clk_dsp 7.143 ns).
# The same database is signed off at 160 MHz by porthole_rx_dual_160.toml.
include = "signoff/porthole_rx_common.toml"
design = "design.json"
patience = 4

# make signoff builds "dual" and judges its post-route ECO, "dual_eco"
[vars]
flow_variant = "dual"
variant = "dual_eco"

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

# Workload power at the typical corner
[[goal]]
figure = "power_mw"
max = 80
