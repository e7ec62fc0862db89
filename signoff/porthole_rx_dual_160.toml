# porthole_rx, release 1.5: the one layout at 160 MHz (clk_dsp 6.25 ns).
# The same database is signed off at 140 MHz by porthole_rx_dual_140.toml.
include = "signoff/porthole_rx_common.toml"
design = "designs/porthole_rx_160.json"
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
vars = { PRX_DSP_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/porthole_rx_shift.sdc"]
vars = { PRX_DSP_PERIOD_NS = "6.25" }

# Workload power at the typical corner: the 140 MHz goal scaled by 160/140
[[goal]]
figure = "power_mw"
max = 91
