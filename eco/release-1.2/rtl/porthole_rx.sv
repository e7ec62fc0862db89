// porthole-rx burst receiver top level.
module porthole_rx #(
  parameter int LANES = 4
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  input  logic        idle_req,
  output logic        idle_ack,
  output logic [63:0] evt_tdata,
  output logic        evt_tvalid,
  input  logic        evt_tready,
  input  logic        ring_din,
  input  logic        ring_update,
  output logic        ring_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow stitches the chains, so the scan inputs stay open here.
  assign scan_out = '0;

  // clocks and resets
  logic dsp_rst_n;
  logic adc_rst_n;
  logic capture_rst_n;
  logic sys_rst_n;
  logic ring_rst_n;
  logic adc_stopped;
  logic drop_request;
  logic frame_idle;
  logic chan_busy;
  logic corr_busy;
  logic events_idle;

  prx_clock_reset u_clock_reset (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .clk_sys(clk_sys),
    .rst_sys_n(rst_sys_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .dsp_rst_n(dsp_rst_n),
    .adc_rst_n(adc_rst_n),
    .capture_rst_n(capture_rst_n),
    .sys_rst_n(sys_rst_n),
    .ring_rst_n(ring_rst_n),
    .adc_stopped(adc_stopped),
    .drop_request(drop_request),
    .idle_req(idle_req),
    .idle_ack(idle_ack),
    .frame_idle(frame_idle),
    .chan_busy(chan_busy),
    .corr_busy(corr_busy),
    .events_idle(events_idle)
  );

  // ring
  logic        hold_cmd_valid;
  logic        hold_cmd_target;
  logic [7:0]  hold_cmd_address;
  logic [63:0] hold_cmd_data;
  logic [23:0] hold_threshold;
  logic [15:0] hold_unique_word;
  logic [31:0] hold_channel_enable;
  logic [3:0]  hold_dc_shift;
  logic [7:0]  update_count_gray;
  logic        update_count_cleared;
  logic        status_request;
  logic        status_acknowledge;
  logic [65:0] status_snapshot;
  logic [7:0]  adc_applied_gray;

  prx_ring u_ring (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_din(ring_din),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .hold_cmd_valid(hold_cmd_valid),
    .hold_cmd_target(hold_cmd_target),
    .hold_cmd_address(hold_cmd_address),
    .hold_cmd_data(hold_cmd_data),
    .hold_threshold(hold_threshold),
    .hold_unique_word(hold_unique_word),
    .hold_channel_enable(hold_channel_enable),
    .hold_dc_shift(hold_dc_shift),
    .update_count_gray(update_count_gray),
    .update_count_cleared(update_count_cleared),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_snapshot(status_snapshot),
    .adc_applied_gray(adc_applied_gray)
  );

  // capture and input FIFO
  logic [3:0]  dc_shift;
  logic        capture_valid;
  logic        capture_ready;
  logic [63:0] capture_data;
  logic        capture_blocked;
  logic        input_valid;
  logic        input_ready;
  logic [63:0] input_data;
  logic        input_blocked;

  prx_config_adc u_config_adc (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .hold_dc_shift(hold_dc_shift),
    .update_count_gray(update_count_gray),
    .update_count_cleared(update_count_cleared),
    .dc_shift(dc_shift),
    .applied_gray(adc_applied_gray)
  );

  prx_capture u_capture (
    .clk(clk_adc),
    .rst_n(capture_rst_n),
    .index_rst_n(adc_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .dc_shift(dc_shift),
    .fifo_valid(capture_valid),
    .fifo_ready(capture_ready),
    .fifo_data(capture_data),
    .fifo_blocked(capture_blocked)
  );

  prx_async_fifo #(
    .DEPTH(8),
    .WIDTH(64)
  ) u_input_fifo (
    .scan_en(scan_en),
    .write_clk(clk_adc),
    .write_rst_n(capture_rst_n),
    .write_valid(capture_valid),
    .write_ready(capture_ready),
    .write_data(capture_data),
    .write_blocked(capture_blocked),
    .read_clk(clk_dsp),
    .read_rst_n(dsp_rst_n),
    .read_valid(input_valid),
    .read_ready(input_ready),
    .read_data(input_data),
    .read_blocked(input_blocked)
  );

  // frame input
  logic        smp_valid;
  logic        smp_ready;
  logic [4:0]  smp_branch;
  logic [4:0]  smp_slot;
  logic [23:0] smp_data;
  logic        commit_valid;
  logic [45:0] commit_tag;
  logic        fir_waiting;
  logic [15:0] frames_committed;
  logic [15:0] frames_dropped;

  prx_frame_input u_frame_input (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .scan_en(scan_en),
    .fifo_valid(input_valid),
    .fifo_ready(input_ready),
    .fifo_data(input_data),
    .fifo_blocked(input_blocked),
    .drop_request(drop_request),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_branch(smp_branch),
    .smp_slot(smp_slot),
    .smp_data(smp_data),
    .commit_valid(commit_valid),
    .commit_tag(commit_tag),
    .fir_waiting(fir_waiting),
    .frame_idle(frame_idle),
    .frames_committed(frames_committed),
    .frames_dropped(frames_dropped)
  );

  // ring settings and memory write commands
  logic [23:0] settings_threshold;
  logic [15:0] settings_unique_word;
  logic [31:0] settings_channel_enable;
  logic        coef_cmd_valid;
  logic        coef_cmd_ready;
  logic [7:0]  coef_cmd_address;
  logic [15:0] coef_cmd_data;
  logic        state_cmd_valid;
  logic        state_cmd_ready;
  logic [5:0]  state_cmd_address;
  logic [63:0] state_cmd_data;
  logic        chan_ready;
  logic [15:0] event_drops;
  logic [8:0]  frame_cycles;

  prx_config u_config (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .scan_en(scan_en),
    .hold_cmd_valid(hold_cmd_valid),
    .hold_cmd_target(hold_cmd_target),
    .hold_cmd_address(hold_cmd_address),
    .hold_cmd_data(hold_cmd_data),
    .hold_threshold(hold_threshold),
    .hold_unique_word(hold_unique_word),
    .hold_channel_enable(hold_channel_enable),
    .update_count_gray(update_count_gray),
    .update_count_cleared(update_count_cleared),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_snapshot(status_snapshot),
    .settings_threshold(settings_threshold),
    .settings_unique_word(settings_unique_word),
    .settings_channel_enable(settings_channel_enable),
    .coef_cmd_valid(coef_cmd_valid),
    .coef_cmd_ready(coef_cmd_ready),
    .coef_cmd_address(coef_cmd_address),
    .coef_cmd_data(coef_cmd_data),
    .state_cmd_valid(state_cmd_valid),
    .state_cmd_ready(state_cmd_ready),
    .state_cmd_address(state_cmd_address),
    .state_cmd_data(state_cmd_data),
    .chan_ready(chan_ready),
    .event_drops(event_drops),
    .frame_cycles(frame_cycles),
    .adc_stopped(adc_stopped),
    .frames_committed(frames_committed),
    .frames_dropped(frames_dropped)
  );

  // channelizer
  logic        rot_valid;
  logic        rot_ready;
  logic [4:0]  rot_channel;
  logic [23:0] rot_data;
  logic [45:0] rot_tag;
  logic [2:0]  chan_active;

  prx_channelizer u_channelizer (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_branch(smp_branch),
    .smp_slot(smp_slot),
    .smp_data(smp_data),
    .commit_valid(commit_valid),
    .commit_tag(commit_tag),
    .coef_cmd_valid(coef_cmd_valid),
    .coef_cmd_ready(coef_cmd_ready),
    .coef_cmd_address(coef_cmd_address),
    .coef_cmd_data(coef_cmd_data),
    .state_cmd_valid(state_cmd_valid),
    .state_cmd_ready(state_cmd_ready),
    .state_cmd_address(state_cmd_address),
    .state_cmd_data(state_cmd_data),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_channel(rot_channel),
    .rot_data(rot_data),
    .rot_tag(rot_tag),
    .fir_waiting(fir_waiting),
    .chan_busy(chan_busy),
    .chan_ready(chan_ready),
    .chan_active(chan_active)
  );

  // correlator
  logic             peak_valid;
  logic             peak_ready;
  logic [62:0]      peak_record;
  logic [LANES-1:0] corr_active;

  prx_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .scan_en(scan_en),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_channel(rot_channel),
    .rot_data(rot_data),
    .rot_tag(rot_tag),
    .settings_threshold(settings_threshold),
    .settings_unique_word(settings_unique_word),
    .settings_channel_enable(settings_channel_enable),
    .peak_valid(peak_valid),
    .peak_ready(peak_ready),
    .peak_record(peak_record),
    .corr_busy(corr_busy),
    .corr_active(corr_active)
  );

  // busy monitor
  prx_busy_monitor #(
    .STAGES(3 + LANES)
  ) u_busy_monitor (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .stage_active({corr_active, chan_active}),
    .frame_cycles(frame_cycles)
  );

  // events and output stream
  logic        event_valid;
  logic        event_ready;
  logic [63:0] event_data;
  logic        output_valid;
  logic        output_ready;
  logic [63:0] output_data;

  prx_events u_events (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .peak_valid(peak_valid),
    .peak_ready(peak_ready),
    .peak_record(peak_record),
    .fifo_valid(event_valid),
    .fifo_ready(event_ready),
    .fifo_data(event_data),
    .events_idle(events_idle),
    .event_drops(event_drops)
  );

  prx_async_fifo #(
    .DEPTH(16),
    .WIDTH(64)
  ) u_event_fifo (
    .scan_en(scan_en),
    .write_clk(clk_dsp),
    .write_rst_n(dsp_rst_n),
    .write_valid(event_valid),
    .write_ready(event_ready),
    .write_data(event_data),
    .write_blocked(),
    .read_clk(clk_sys),
    .read_rst_n(sys_rst_n),
    .read_valid(output_valid),
    .read_ready(output_ready),
    .read_data(output_data),
    .read_blocked()
  );

  prx_axis_out u_axis_out (
    .clk(clk_sys),
    .rst_n(sys_rst_n),
    .fifo_valid(output_valid),
    .fifo_ready(output_ready),
    .fifo_data(output_data),
    .evt_tdata(evt_tdata),
    .evt_tvalid(evt_tvalid),
    .evt_tready(evt_tready)
  );

endmodule
