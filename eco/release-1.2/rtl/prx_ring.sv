// Register ring segment, holding registers, update count and status capture.
//
// The 152-bit segment shifts toward bit 0 on every clk_ring edge without
// ring_update. The edge with ring_update copies the segment into the holding
// registers and advances the Gray-coded update count unless read_only is set,
// and in either case loads the status into the segment. The reset also sets
// a cleared flag, which the next update clears, because a reset after a
// multiple of 256 updates leaves the count where both sides last applied it.
// The dsp status comes from a snapshot that the dsp side takes on each toggle
// of a request and holds until the next one, so a capture never sees a torn
// value.
module prx_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_din,
  input  logic         ring_update,
  output logic         ring_dout,

  // holding registers
  output logic         hold_cmd_valid,
  output logic         hold_cmd_target,
  output logic [7:0]   hold_cmd_address,
  output logic [63:0]  hold_cmd_data,
  output logic [23:0]  hold_threshold,
  output logic [15:0]  hold_unique_word,
  output logic [31:0]  hold_channel_enable,
  output logic [3:0]   hold_dc_shift,
  output logic [7:0]   update_count_gray,
  output logic         update_count_cleared,

  // status from the dsp and adc sides
  output logic         status_request,
  input  logic         status_acknowledge,
  input  logic [65:0]  status_snapshot,
  input  logic [7:0]   adc_applied_gray
);

  localparam int SEGMENT_BITS = 152;
  localparam int STATUS_BITS  = 77;

  logic [SEGMENT_BITS-1:0] segment;
  logic                    read_only;
  logic                    hold_load;
  logic [7:0]              update_count;
  logic [7:0]              update_count_next;
  logic [STATUS_BITS-1:0]  status;

  assign read_only = segment[0];
  assign hold_load = ring_update && !read_only;
  assign ring_dout = segment[0];

  // segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (ring_update) begin
      segment <= {{(SEGMENT_BITS - STATUS_BITS){1'b0}}, status};
    end else begin
      segment <= {ring_din, segment[SEGMENT_BITS-1:1]};
    end
  end

  // holding registers
  logic hold_clk;

  prx_clock_gate u_clock_gate_hold (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_cmd_valid      <= 1'b0;
      hold_cmd_target     <= 1'b0;
      hold_cmd_address    <= '0;
      hold_cmd_data       <= '0;
      hold_threshold      <= '0;
      hold_unique_word    <= '0;
      hold_channel_enable <= '0;
      hold_dc_shift       <= '0;
    end else begin
      hold_cmd_valid      <= segment[1];
      hold_cmd_target     <= segment[2];
      hold_cmd_address    <= segment[10:3];
      hold_cmd_data       <= segment[74:11];
      hold_threshold      <= segment[98:75];
      hold_unique_word    <= segment[114:99];
      hold_channel_enable <= segment[146:115];
      hold_dc_shift       <= segment[150:147];
    end
  end

  // update count, binary and Gray
  assign update_count_next = update_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count         <= '0;
      update_count_gray    <= '0;
      update_count_cleared <= 1'b1;
    end else if (hold_load) begin
      update_count         <= update_count_next;
      update_count_gray    <= update_count_next ^ (update_count_next >> 1);
      update_count_cleared <= 1'b0;
    end
  end

  // status snapshot loop
  logic        status_acknowledge_seen;
  logic        status_waiting;
  logic [65:0] status_copy;
  logic        status_copy_load;
  logic        status_copy_clk;

  prx_sync u_sync_status_acknowledge (
    .clk(clk), .rst_n(rst_n), .d(status_acknowledge), .q(status_acknowledge_seen)
  );

  assign status_copy_load = status_waiting && status_acknowledge_seen == status_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_waiting <= 1'b0;
    end else if (!status_waiting) begin
      status_request <= !status_request;
      status_waiting <= 1'b1;
    end else if (status_copy_load) begin
      status_waiting <= 1'b0;
    end
  end

  prx_clock_gate u_clock_gate_status (
    .clk(clk),
    .enable(status_copy_load),
    .test_enable(scan_en),
    .gated_clk(status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_snapshot;
    end
  end

  // adc applied count
  logic [7:0] adc_applied_seen;

  for (genvar i = 0; i < 8; i++) begin : g_adc_applied
    prx_sync u_sync_adc_applied (
      .clk(clk), .rst_n(rst_n), .d(adc_applied_gray[i]), .q(adc_applied_seen[i])
    );
  end

  // status fields
  // snapshot = {frames_dropped, frames_committed, adc_stopped, frame_cycles,
  //             event_drops, applied_count}
  logic [7:0] captured_count;
  logic [7:0] captured_count_gray;
  logic [7:0] dsp_applied;
  logic       dsp_pending;
  logic       adc_pending;
  logic       overrun;

  assign captured_count      = hold_load ? update_count_next : update_count;
  assign captured_count_gray = captured_count ^ (captured_count >> 1);
  assign dsp_applied         = status_copy[7:0];
  assign dsp_pending         = captured_count != dsp_applied;
  assign adc_pending         = captured_count_gray != adc_applied_seen;
  assign overrun             = hold_load && update_count != dsp_applied;

  assign status = {status_copy[65:8], dsp_applied, captured_count, overrun, adc_pending, dsp_pending};

endmodule
