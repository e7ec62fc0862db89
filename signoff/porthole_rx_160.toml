# porthole_rx at 160 MHz (clk_dsp 6.25 ns): release 1.4's speed grade, the
# same RTL, bench, outline and pins as release 1.3 in a layout of its own,
# built from synthesis at the grade's period (make signoff-160). Every other
# clock, mode, budget and check is the 140 MHz grade's (the shared part).
include = "signoff/porthole_rx_common.toml"
design = "designs/porthole_rx_160.json"
patience = 4

# The grade's flow variant, and the variant whose layout is judged: make
# signoff-160 builds "grade160" and judges its post-route ECO, "grade160_eco"
[vars]
flow_variant = "grade160"
variant = "grade160_eco"

[files]
synth = "build/orfs/results/ihp-sg13g2/porthole_rx/$flow_variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/porthole_rx/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/porthole_rx/$variant/6_final.gds"

# The modes' SDC take clk_dsp's period from PRX_DSP_PERIOD_NS
[[mode]]
name = "func"
sdc = ["constraints/porthole_rx_func.sdc"]
vars = { PRX_DSP_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/porthole_rx_shift.sdc"]
vars = { PRX_DSP_PERIOD_NS = "6.25" }

# Workload power at the typical corner: the 140 MHz grade's 80 mW goal
# scaled by 160/140
[[goal]]
figure = "power_mw"
max = 91
