include = "signoff/porthole_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/porthole_rx/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/porthole_rx/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/porthole_rx/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/porthole_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porthole_rx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplanning and stitched after global placement; the RTL leaves scan_in open and ties scan_out low"

# Scan ports in function mode: held by case analysis there, budgeted so that
# every port has a delay in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Shift mode: every clock runs at 25 MHz and each port counts from its own
# clock; the function budgets do not apply there.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "idle_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# The workload run loads the memories over the ring at 10 MHz for about
# 4 ms first; power is taken over the sample stream that follows.
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
