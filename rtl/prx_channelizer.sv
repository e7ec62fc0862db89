// Channelizer with a polyphase FIR, a 32-point FFT and a derotator, one frame per stage.
module prx_channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [4:0]  smp_branch,
  input  logic [4:0]  smp_slot,
  input  logic [23:0] smp_data,
  input  logic        commit_valid,
  input  logic [45:0] commit_tag,

  input  logic        coef_cmd_valid,
  output logic        coef_cmd_ready,
  input  logic [7:0]  coef_cmd_address,
  input  logic [15:0] coef_cmd_data,

  input  logic        state_cmd_valid,
  output logic        state_cmd_ready,
  input  logic [5:0]  state_cmd_address,
  input  logic [63:0] state_cmd_data,

  output logic        rot_valid,
  input  logic        rot_ready,
  output logic [4:0]  rot_channel,
  output logic [23:0] rot_data,
  output logic [45:0] rot_tag,

  output logic        fir_waiting,
  output logic        chan_busy,
  output logic        chan_ready,
  output logic [2:0]  chan_active
);

  // FIR to FFT
  logic        fir_write_valid;
  logic [5:0]  fir_write_address;
  logic [31:0] fir_write_data;
  logic        fir_issue_valid;
  logic [2:0]  fir_issue_tap;
  logic        fir_done_valid;
  logic [45:0] fir_done_tag;
  logic        fir_done_take;

  // FFT to derotator
  logic        b_read_request;
  logic [5:0]  b_read_address;
  logic        b_read_grant;
  logic [31:0] b_read_data;
  logic        fft_done_valid;
  logic [45:0] fft_done_tag;
  logic        fft_done_take;

  // status
  logic        coef_swept;
  logic        state_swept;
  logic        fir_busy;
  logic        fft_busy;
  logic        derotator_busy;

  prx_fir u_fir (
    .clk(clk),
    .rst_n(rst_n),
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
    .out_valid(fir_write_valid),
    .out_address(fir_write_address),
    .out_data(fir_write_data),
    .issue_valid(fir_issue_valid),
    .issue_tap(fir_issue_tap),
    .done_valid(fir_done_valid),
    .done_tag(fir_done_tag),
    .done_take(fir_done_take),
    .fir_waiting(fir_waiting),
    .sweep_done(coef_swept),
    .active(chan_active[0]),
    .busy(fir_busy)
  );

  prx_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fir_write_valid(fir_write_valid),
    .fir_write_address(fir_write_address),
    .fir_write_data(fir_write_data),
    .fir_issue_valid(fir_issue_valid),
    .fir_issue_tap(fir_issue_tap),
    .fir_done_valid(fir_done_valid),
    .fir_done_tag(fir_done_tag),
    .fir_done_take(fir_done_take),
    .b_read_request(b_read_request),
    .b_read_address(b_read_address),
    .b_read_grant(b_read_grant),
    .b_read_data(b_read_data),
    .done_valid(fft_done_valid),
    .done_tag(fft_done_tag),
    .done_take(fft_done_take),
    .active(chan_active[1]),
    .busy(fft_busy)
  );

  prx_derotator u_derotator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fft_done_valid(fft_done_valid),
    .fft_done_tag(fft_done_tag),
    .fft_done_take(fft_done_take),
    .b_read_request(b_read_request),
    .b_read_address(b_read_address),
    .b_read_grant(b_read_grant),
    .b_read_data(b_read_data),
    .state_cmd_valid(state_cmd_valid),
    .state_cmd_ready(state_cmd_ready),
    .state_cmd_address(state_cmd_address),
    .state_cmd_data(state_cmd_data),
    .rot_valid(rot_valid),
    .rot_ready(rot_ready),
    .rot_channel(rot_channel),
    .rot_data(rot_data),
    .rot_tag(rot_tag),
    .sweep_done(state_swept),
    .active(chan_active[2]),
    .busy(derotator_busy)
  );

  assign chan_ready = coef_swept & state_swept;
  assign chan_busy = fir_busy | fft_busy | derotator_busy;

endmodule
