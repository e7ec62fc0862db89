# porthole-rx limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal2 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.0             # longest bound on a crossing or an asynchronous input

# clocks in function mode
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 62.5
uncertainty_ns = [0.05, 1.5625]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 2.5]

# scan shift: 25 MHz on all four clock inputs
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# port budgets in function mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 10
against = "pin"

[[timing.port]]
name = "idle_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"  # FIGURE frame_cycles from the workload run
max = 270

# outline fixed at RTL freeze: 1.6:1 with the placed design at 52% utilization
# (1,043,888 um2 of cells and 623,167 um2 of macros in a 2,298.24 x 1,436.40 um die)
[[goal]]
figure = "die_area_um2"
max = 3310000

# every other port, both modes: drive and load only
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10
