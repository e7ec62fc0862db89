# porthole_rx, function mode

source /opt/signoff/sdc.tcl

# Speed grade
# clk_dsp's period is the grade's: PRX_DSP_PERIOD_NS, a Tcl variable from the
# sign-off mode or the flow's environment, 7.143 ns (140 MHz) when neither
# sets it. Every other clock, budget and uncertainty is the same in each
# grade. Crossings are bounded just under one clk_dsp period (below): 98% of
# it, down to 0.1 ns, which is 7.0 ns at 140 MHz and 6.1 ns at 160 MHz.
if {[info exists ::PRX_DSP_PERIOD_NS]} {
  set dsp_period $::PRX_DSP_PERIOD_NS
} elseif {[info exists ::env(PRX_DSP_PERIOD_NS)]} {
  set dsp_period $::env(PRX_DSP_PERIOD_NS)
} else {
  set dsp_period 7.143
}
set crossing_bound [expr {floor(0.98 * $dsp_period * 10.0) / 10.0}]

# clk_dsp, processing clock from the chip's clock controller
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]

# clk_adc, forwarded by the ADC with its samples
create_clock -name clk_adc -period 62.5 [get_ports clk_adc]
set_clock_uncertainty -setup 1.5625 [get_clocks clk_adc]

# clk_sys, controller fabric
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.5 [get_clocks clk_sys]

# clk_ring, register ring
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 2.5 [get_clocks clk_ring]

set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# test_mode is low outside test, so every domain leaves reset through its
# synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift: flops take their functional data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ADC interface
# The ADC forwards its clock, so the 25 ns budget counts from clk_adc at the
# pin, not from the registers' mean arrival.
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_adc -max 25.0 $adc_inputs
set_input_delay -clock clk_adc -min 0.0 $adc_inputs

# Clock controller
set dsp_edge [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_edge -max 3.2 [get_ports idle_req]
set_input_delay {*}$dsp_edge -min 0.0 [get_ports idle_req]
set_output_delay {*}$dsp_edge -max 3.2 [get_ports idle_ack]
set_output_delay {*}$dsp_edge -min 0.0 [get_ports idle_ack]

# Controller fabric
set sys_edge [at_mean_arrival clk_sys]
set_input_delay {*}$sys_edge -max 9.0 [get_ports evt_tready]
set_input_delay {*}$sys_edge -min 0.0 [get_ports evt_tready]
set_output_delay {*}$sys_edge -max 10.0 [get_ports {evt_tdata[*] evt_tvalid}]
set_output_delay {*}$sys_edge -min 0.0 [get_ports {evt_tdata[*] evt_tvalid}]

# Ring
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 40.0 [get_ports {ring_din ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_din ring_update}]
set_output_delay {*}$ring_edge -max 40.0 [get_ports ring_dout]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_dout]

# Scan ports
# The tester is idle in function mode, but the chain heads and tails still
# switch, so each port keeps a 2 ns budget on its chain's clock.
set adc_edge [at_mean_arrival clk_adc]
foreach {chain edge} [list 0 $dsp_edge 1 $dsp_edge 2 $dsp_edge 3 $dsp_edge 4 $dsp_edge \
    5 $adc_edge 6 $sys_edge 7 $ring_edge] {
  set_input_delay {*}$edge -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
# Every path between two clocks ends in a prx_sync first stage or is a FIFO,
# snapshot or holding-register word that a synchronized pointer, toggle or
# count qualifies. Each pair is bounded just under one clk_dsp period
# (crossing_bound, 7.0 ns at 140 MHz): a Gray pointer or count leaving
# clk_dsp then never skews by a whole code, and a word into clk_dsp settles
# before its qualifier has passed both synchronizer flops. The slower pairs keep the same bound, which is the
# longest the block allows and costs nothing there. Hold between unrelated
# clocks has no meaning, so only hold is cut.

# input FIFO write pointer and words, clk_adc stop toggle
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_adc] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_dsp]
# input FIFO read pointer and clear handshake, capture reset of the stop detector
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dsp] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_adc]
# event FIFO write pointer and the words read into the output register
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dsp] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_sys]
# event FIFO read pointer and clear handshake
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sys] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_dsp]
# update count and the holding registers it qualifies
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# status snapshot, its request toggle and the applied count
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
# update count and dc_shift for the adc side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_adc]
# applied count of the adc side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_adc] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_ring]

# Resets
# The reset ports are asynchronous. Their paths into the synchronizers, and
# in test mode through the bypass into the whole domain, are bounded like a
# crossing; release is timed from the synchronizer's last stage by recovery
# and removal.
set reset_ports [get_ports {rst_dsp_n rst_adc_n rst_sys_n rst_ring_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports
