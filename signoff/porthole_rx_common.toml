# porthole_rx: what every speed grade's sign-off shares. Each grade's own
# configuration (porthole_rx.toml at 140 MHz, porthole_rx_160.toml at
# 160 MHz) includes this file and adds its design, files, modes and power
# goal, since included files add up and none can override another.
include = "signoff/porthole_rx.limits.toml"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Structure
[[allow]]
what = "constant_output"
names = ["evt_tdata[21]", "evt_tdata[22]", "evt_tdata[23]"]
reason = "the metric S is a sum of two 20-bit partial sums, so it has 21 bits and the top three bits of the 24-bit metric field are always zero"

# Crossings in function mode
# Each reset asserts asynchronously and is released through a two-flop
# synchronizer of its domain. A stopped clk_adc holds capture in reset from
# clk_dsp, released the same way.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_adc_n", "rst_sys_n", "rst_ring_n", "u_clock_reset.adc_stopped"]
reason = "asynchronous assertion, release through the domain's own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_clock_reset.adc_toggle",
  "u_input_fifo.write_gray", "u_input_fifo.read_gray",
  "u_input_fifo.write_request", "u_input_fifo.write_acknowledge",
  "u_input_fifo.read_request", "u_input_fifo.read_acknowledge",
  "u_event_fifo.write_gray", "u_event_fifo.read_gray",
  "u_event_fifo.write_request", "u_event_fifo.write_acknowledge",
  "u_event_fifo.read_request", "u_event_fifo.read_acknowledge",
  "u_ring.update_count_gray", "u_ring.update_count_cleared", "u_ring.status_request",
  "u_config.status_acknowledge", "u_config_adc.applied_gray",
]
reason = "stop detector toggle, Gray-coded FIFO pointers and update counts, and the request and acknowledge toggles of the FIFO clear and status handshakes, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_word*", "u_event_fifo.g_word*"]
reason = "FIFO words are read only at addresses that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_*"]
reason = "the holding registers are stable while the dsp and adc shadows load them, since the shadows' clock gates open only after the synchronized update count has changed, and the copy repeats if it moves again"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_snapshot"]
reason = "the snapshot is stable once the dsp side has acknowledged the status request, and the ring loads its copy only when the synchronized acknowledge matches the request"

# Registers that synthesis removed
# Synthesis found that these registers, none of which has a reset, always
# load a constant or the same value as a neighbouring register, and replaced
# them. They are the channel bits of each lane's peak records, which equal
# the lane's number, and carry-save sum bits of the derotator and FFT
# multipliers.
[[retimed]]
registers = [
  "u_channelizer.u_derotator.high_sum[15]",
  "u_channelizer.u_derotator.product_sum[28]",
  "u_channelizer.u_derotator.product_sum[2]",
  "u_channelizer.u_derotator.product_sum[1]",
  "u_channelizer.u_derotator.product_sum[0]",
  "u_channelizer.u_fft.product_sum[2]",
  "u_channelizer.u_fft.product_sum[1]",
  "u_channelizer.u_fft.product_sum[0]",
  "u_correlator.g_lane[1].u_lane.u_peak.report_channel[0]",
  "u_correlator.g_lane[1].u_lane.u_peak.queue[55]",
  "u_correlator.g_lane[1].u_lane.u_peak.queue[115]",
  "u_correlator.g_lane[2].u_lane.u_peak.report_channel[1]",
  "u_correlator.g_lane[2].u_lane.u_peak.queue[56]",
  "u_correlator.g_lane[2].u_lane.u_peak.queue[116]",
  "u_correlator.g_lane[3].u_lane.u_peak.report_channel[1]",
  "u_correlator.g_lane[3].u_lane.u_peak.report_channel[0]",
  "u_correlator.g_lane[3].u_lane.u_peak.queue[56]",
  "u_correlator.g_lane[3].u_lane.u_peak.queue[55]",
  "u_correlator.g_lane[3].u_lane.u_peak.queue[116]",
  "u_correlator.g_lane[3].u_lane.u_peak.queue[115]",
]
reason = "synthesis replaced registers with no reset whose next state is always a constant or a copy of another register's"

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
