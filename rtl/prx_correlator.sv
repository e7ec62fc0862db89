// Correlator: the crossbar, LANES correlator lanes with their history banks,
// and a round-robin arbiter that puts the lanes' peak records on one port.
// Each lane runs on its own gated clock, which is open only while the lane
// has a sample, a write or a record to handle.
module prx_correlator #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rot_valid,
  output logic              rot_ready,
  input  logic [4:0]        rot_channel,
  input  logic [23:0]       rot_data,
  input  logic [45:0]       rot_tag,

  input  logic [23:0]       settings_threshold,
  input  logic [15:0]       settings_unique_word,
  input  logic [31:0]       settings_channel_enable,

  output logic              peak_valid,
  input  logic              peak_ready,
  output logic [62:0]       peak_record,

  output logic              corr_busy,
  output logic [LANES-1:0]  corr_active
);

  localparam int BANKS = 4 / LANES;

  if (LANES != 2 && LANES != 4) begin : g_illegal_lanes
    $error("prx_correlator: LANES must be 2 or 4");
  end

  // crossbar
  logic [3:0]            stage_valid;
  logic [3:0]            stage_pop;
  logic [3:0][27:0]      stage_entry;
  logic [1:0][33:0]      frame_index;
  logic [1:0][33:0]      frame_previous_index;
  logic [1:0][6:0]       frame_history;
  logic [1:0][4:0]       frame_slot;
  logic [1:0][15:0]      frame_unique_word;
  logic [1:0][23:0]      frame_threshold;
  logic [1:0][31:0]      frame_enable;
  logic                  crossbar_busy;

  prx_crossbar u_crossbar (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rot_valid              (rot_valid),
    .rot_ready              (rot_ready),
    .rot_channel            (rot_channel),
    .rot_data               (rot_data),
    .rot_tag                (rot_tag),
    .settings_threshold     (settings_threshold),
    .settings_unique_word   (settings_unique_word),
    .settings_channel_enable(settings_channel_enable),
    .stage_valid            (stage_valid),
    .stage_pop              (stage_pop),
    .stage_entry            (stage_entry),
    .frame_index            (frame_index),
    .frame_previous_index   (frame_previous_index),
    .frame_history          (frame_history),
    .frame_slot             (frame_slot),
    .frame_unique_word      (frame_unique_word),
    .frame_threshold        (frame_threshold),
    .frame_enable           (frame_enable),
    .busy                   (crossbar_busy)
  );

  // lanes
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_record_valid;
  logic [LANES-1:0]       lane_record_ready;
  logic [LANES-1:0][62:0] lane_record;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                   lane_clk;
    logic [BANKS-1:0]       lane_stage_valid;
    logic [BANKS-1:0]       lane_stage_pop;
    logic [BANKS-1:0][27:0] lane_stage_entry;

    for (genvar s = 0; s < BANKS; s++) begin : g_bank
      assign lane_stage_valid[s]       = stage_valid[l + LANES * s];
      assign lane_stage_entry[s]       = stage_entry[l + LANES * s];
      assign stage_pop[l + LANES * s]  = lane_stage_pop[s];
    end

    prx_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (lane_busy[l]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    prx_lane #(
      .LANES(LANES),
      .LANE (l)
    ) u_lane (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .stage_valid      (lane_stage_valid),
      .stage_pop        (lane_stage_pop),
      .stage_entry      (lane_stage_entry),
      .frame_index         (frame_index),
      .frame_previous_index(frame_previous_index),
      .frame_history       (frame_history),
      .frame_slot          (frame_slot),
      .frame_unique_word   (frame_unique_word),
      .frame_threshold     (frame_threshold),
      .frame_enable        (frame_enable),
      .record_valid     (lane_record_valid[l]),
      .record_ready     (lane_record_ready[l]),
      .record           (lane_record[l]),
      .active           (corr_active[l]),
      .busy             (lane_busy[l])
    );
  end

  // record arbiter, round robin from the lane after the last grant
  localparam int GRANT_BITS = $clog2(LANES);

  logic [GRANT_BITS-1:0] last_grant;
  logic [GRANT_BITS-1:0] grant;
  logic                  grant_valid;
  logic                  take;

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int offset = LANES; offset >= 1; offset--) begin
      logic [GRANT_BITS-1:0] candidate;
      candidate = GRANT_BITS'(int'(last_grant) + offset);
      if (lane_record_valid[candidate]) begin
        grant       = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  assign take = !peak_valid || peak_ready;

  always_comb begin
    lane_record_ready = '0;
    lane_record_ready[grant] = take && grant_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      last_grant <= '0;
    end else if (take) begin
      peak_valid <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && grant_valid) begin
      peak_record <= lane_record[grant];
    end
  end

  assign corr_busy = crossbar_busy || (|lane_busy) || peak_valid;

endmodule
