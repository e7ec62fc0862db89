// clk_dsp side of the ring: settings, memory write commands and the status
// snapshot.
//
// The holding registers are copied into a shadow, and once the update count
// has been checked the settings are applied and a carried memory write runs.
// The copy that follows a dsp reset takes the settings only, because the
// memories are being swept. The first status request after a reset is only
// acknowledged, so the snapshot never changes while the ring may copy it.
module prx_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the ring domain
  input  logic        hold_cmd_valid,
  input  logic        hold_cmd_target,
  input  logic [7:0]  hold_cmd_address,
  input  logic [63:0] hold_cmd_data,
  input  logic [23:0] hold_threshold,
  input  logic [15:0] hold_unique_word,
  input  logic [31:0] hold_channel_enable,
  input  logic [7:0]  update_count_gray,
  input  logic        update_count_cleared,
  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [65:0] status_snapshot,

  // settings
  output logic [23:0] settings_threshold,
  output logic [15:0] settings_unique_word,
  output logic [31:0] settings_channel_enable,

  // memory write commands
  output logic        coef_cmd_valid,
  input  logic        coef_cmd_ready,
  output logic [7:0]  coef_cmd_address,
  output logic [15:0] coef_cmd_data,
  output logic        state_cmd_valid,
  input  logic        state_cmd_ready,
  output logic [5:0]  state_cmd_address,
  output logic [63:0] state_cmd_data,
  input  logic        chan_ready,

  // status
  input  logic [15:0] event_drops,
  input  logic [8:0]  frame_cycles,
  input  logic        adc_stopped,
  input  logic [15:0] frames_committed,
  input  logic [15:0] frames_dropped
);

  logic       settled;
  logic       load;
  logic       copied;
  logic       reset_copy;
  logic       finish;
  logic [7:0] applied_gray;

  prx_update_tracker u_update_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .update_count_gray(update_count_gray),
    .update_count_cleared(update_count_cleared),
    .settled(settled),
    .load(load),
    .copied(copied),
    .reset_copy(reset_copy),
    .finish(finish),
    .applied_gray(applied_gray)
  );

  // shadow copy
  logic        shadow_clk;
  logic        shadow_cmd_valid;
  logic        shadow_cmd_target;
  logic [7:0]  shadow_cmd_address;
  logic [63:0] shadow_cmd_data;
  logic [23:0] shadow_threshold;
  logic [15:0] shadow_unique_word;
  logic [31:0] shadow_channel_enable;

  prx_clock_gate u_clock_gate_shadow (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_cmd_valid      <= hold_cmd_valid;
    shadow_cmd_target     <= hold_cmd_target;
    shadow_cmd_address    <= hold_cmd_address;
    shadow_cmd_data       <= hold_cmd_data;
    shadow_threshold      <= hold_threshold;
    shadow_unique_word    <= hold_unique_word;
    shadow_channel_enable <= hold_channel_enable;
  end

  // applied settings
  logic settings_clk;

  prx_clock_gate u_clock_gate_settings (
    .clk(clk),
    .enable(copied),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_threshold      <= '0;
      settings_unique_word    <= '0;
      settings_channel_enable <= '0;
    end else begin
      settings_threshold      <= shadow_threshold;
      settings_unique_word    <= shadow_unique_word;
      settings_channel_enable <= shadow_channel_enable;
    end
  end

  // memory write command
  // A command waits for the end of the memory sweeps after a dsp reset.
  logic command;
  logic command_pending;

  assign command           = copied && !reset_copy && shadow_cmd_valid;
  assign coef_cmd_address  = shadow_cmd_address;
  assign coef_cmd_data     = shadow_cmd_data[15:0];
  assign state_cmd_address = shadow_cmd_address[5:0];
  assign state_cmd_data    = shadow_cmd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      coef_cmd_valid  <= 1'b0;
      state_cmd_valid <= 1'b0;
      finish          <= 1'b0;
    end else begin
      finish <= copied && !command;
      if (command) begin
        command_pending <= 1'b1;
      end
      if (command_pending && chan_ready) begin
        command_pending <= 1'b0;
        coef_cmd_valid  <= !shadow_cmd_target;
        state_cmd_valid <= shadow_cmd_target;
      end
      if (coef_cmd_valid && coef_cmd_ready) begin
        coef_cmd_valid <= 1'b0;
        finish         <= 1'b1;
      end
      if (state_cmd_valid && state_cmd_ready) begin
        state_cmd_valid <= 1'b0;
        finish          <= 1'b1;
      end
    end
  end

  // applied count in binary for the status
  logic [7:0] applied_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      applied_count[i] = ^(applied_gray >> i);
    end
  end

  // status snapshot
  logic status_request_seen;
  logic status_primed;
  logic snapshot_load;
  logic snapshot_clk;

  prx_sync u_sync_status_request (
    .clk(clk), .rst_n(rst_n), .d(status_request), .q(status_request_seen)
  );

  assign snapshot_load = status_primed && status_request_seen != status_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_primed      <= 1'b0;
      status_acknowledge <= 1'b0;
    end else if (!status_primed) begin
      if (settled) begin
        status_primed      <= 1'b1;
        status_acknowledge <= status_request_seen;
      end
    end else if (snapshot_load) begin
      status_acknowledge <= status_request_seen;
    end
  end

  prx_clock_gate u_clock_gate_snapshot (
    .clk(clk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= {frames_dropped, frames_committed, adc_stopped, frame_cycles, event_drops, applied_count};
  end

endmodule
