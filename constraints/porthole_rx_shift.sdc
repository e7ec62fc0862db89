# porthole_rx, scan shift mode

source /opt/signoff/sdc.tcl

# Speed grade
# Shift runs at 25 MHz in every grade, but the crossings keep the function
# mode's bounds, which follow the grade's clk_dsp period: PRX_DSP_PERIOD_NS,
# a Tcl variable from the sign-off mode or the flow's environment, 7.143 ns
# when neither sets it (reasoned in porthole_rx_func.sdc).
if {[info exists ::PRX_DSP_PERIOD_NS]} {
  set dsp_period $::PRX_DSP_PERIOD_NS
} elseif {[info exists ::env(PRX_DSP_PERIOD_NS)]} {
  set dsp_period $::env(PRX_DSP_PERIOD_NS)
} else {
  set dsp_period 7.143
}
set crossing_bound [expr {floor(0.98 * $dsp_period * 10.0) / 10.0}]

# Shift clocks
# The tester runs all four clock inputs at 25 MHz, one chain clock each, and
# the clocks stay unrelated as in function mode.
foreach clock {clk_dsp clk_adc clk_sys clk_ring} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# test_mode is high throughout test, so the reset ports drive their domains
# directly and the synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift: every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Ports
# The tester drives every input and samples every output 10 ns from the mean
# arrival of its port's clock at the registers.

# ADC interface
set adc_edge [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$adc_edge -max 10.0 $adc_inputs
set_input_delay {*}$adc_edge -min 0.0 $adc_inputs

# Clock controller
set dsp_edge [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_edge -max 10.0 [get_ports idle_req]
set_input_delay {*}$dsp_edge -min 0.0 [get_ports idle_req]
set_output_delay {*}$dsp_edge -max 10.0 [get_ports idle_ack]
set_output_delay {*}$dsp_edge -min 0.0 [get_ports idle_ack]

# Controller fabric
set sys_edge [at_mean_arrival clk_sys]
set_input_delay {*}$sys_edge -max 10.0 [get_ports evt_tready]
set_input_delay {*}$sys_edge -min 0.0 [get_ports evt_tready]
set_output_delay {*}$sys_edge -max 10.0 [get_ports {evt_tdata[*] evt_tvalid}]
set_output_delay {*}$sys_edge -min 0.0 [get_ports {evt_tdata[*] evt_tvalid}]

# Ring
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 10.0 [get_ports {ring_din ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_din ring_update}]
set_output_delay {*}$ring_edge -max 10.0 [get_ports ring_dout]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_dout]

# Scan ports
foreach {chain edge} [list 0 $dsp_edge 1 $dsp_edge 2 $dsp_edge 3 $dsp_edge 4 $dsp_edge \
    5 $adc_edge 6 $sys_edge 7 $ring_edge] {
  set_input_delay {*}$edge -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
# The clocks stay unrelated in shift, and the paths between them are those of
# function mode, so they keep the function mode's bounds, 7.0 ns at 140 MHz
# (reasoned in porthole_rx_func.sdc). Hold between unrelated clocks has no
# meaning, so only hold is cut.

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
