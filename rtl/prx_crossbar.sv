// Corner turn from the derotator's channel order into the four history banks.
// Channel k goes to the staging buffer of bank k mod 4. The bus is registered
// once in the channel and once at each bank pair (banks 0 and 2 west, 1 and 3
// east). The frame's tag fields and settings are taken when channel 0 is
// accepted and kept in two copies selected by the slot parity, so that a lane
// still finishing one frame keeps its settings while the next frame arrives.
// Two copies suffice while DEPTH stays below 6: a copy is overwritten only
// after every bank has taken in the whole next frame, so each lane has popped
// at least 8 - DEPTH of its later samples.
module prx_crossbar #(
  parameter int DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rot_valid,
  output logic                  rot_ready,
  input  logic [4:0]            rot_channel,
  input  logic [23:0]           rot_data,
  input  logic [45:0]           rot_tag,
  input  logic [23:0]           settings_threshold,
  input  logic [15:0]           settings_unique_word,
  input  logic [31:0]           settings_channel_enable,

  output logic [3:0]            stage_valid,
  input  logic [3:0]            stage_pop,
  output logic [3:0][27:0]      stage_entry,

  output logic [1:0][33:0]      frame_index,
  output logic [1:0][33:0]      frame_previous_index,
  output logic [1:0][6:0]       frame_history,
  output logic [1:0][4:0]       frame_slot,
  output logic [1:0][15:0]      frame_unique_word,
  output logic [1:0][23:0]      frame_threshold,
  output logic [1:0][31:0]      frame_enable,

  output logic                  busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic accept;

  assign accept = rot_valid && rot_ready;

  // credits per bank, counting samples in the bus registers
  logic [3:0][COUNT_BITS-1:0] credit_used;
  logic [3:0][COUNT_BITS-1:0] credit_used_next;
  logic [3:0]                 bank_room;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_used_next[b] = credit_used[b]
                            + COUNT_BITS'(accept && (rot_channel[1:0] == 2'(b)))
                            - COUNT_BITS'(stage_pop[b]);
      bank_room[b] = (credit_used_next[b] < COUNT_BITS'(DEPTH));
    end
  end

  // Ready is registered and asks for room in every bank. With four lanes this
  // holds the derotator back about 25 cycles a frame, well inside its budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= '0;
      rot_ready   <= 1'b0;
    end else begin
      credit_used <= credit_used_next;
      rot_ready   <= &bank_room;
    end
  end

  // frame settings, one copy per slot parity
  logic first_accept;

  assign first_accept = accept && (rot_channel == 5'd0);

  for (genvar q = 0; q < 2; q++) begin : g_parity
    always_ff @(posedge clk) begin
      if (first_accept && (rot_tag[0] == 1'(q))) begin
        frame_index[q]          <= rot_tag[45:12];
        frame_previous_index[q] <= frame_index[1 - q];
        frame_history[q]        <= rot_tag[11:5];
        frame_slot[q]           <= rot_tag[4:0];
        frame_unique_word[q]    <= settings_unique_word;
        frame_threshold[q]      <= settings_threshold;
        frame_enable[q]         <= settings_channel_enable;
      end
    end
  end

  // channel register
  logic        channel_valid;
  logic [4:0]  channel_number;
  logic [23:0] channel_data;
  logic        channel_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      channel_number <= rot_channel;
      channel_data   <= rot_data;
      channel_parity <= rot_tag[0];
    end
  end

  // pair registers
  logic [1:0]       pair_valid;
  logic [1:0][2:0]  pair_row;
  logic [1:0]       pair_high;
  logic [1:0][23:0] pair_data;
  logic [1:0]       pair_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= channel_valid && (channel_number[0] == 1'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (channel_valid && (channel_number[0] == 1'(p))) begin
        pair_row[p]    <= channel_number[4:2];
        pair_high[p]   <= channel_number[1];
        pair_data[p]   <= channel_data;
        pair_parity[p] <= channel_parity;
      end
    end
  end

  // staging buffers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic push;

    assign push = pair_valid[b % 2] && (pair_high[b % 2] == 1'(b / 2));

    prx_crossbar_staging #(
      .DEPTH(DEPTH),
      .WIDTH(28)
    ) u_staging (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_entry({pair_row[b % 2], pair_parity[b % 2], pair_data[b % 2]}),
      .pop       (stage_pop[b]),
      .head_valid(stage_valid[b]),
      .head_entry(stage_entry[b])
    );
  end

  assign busy = channel_valid || (|pair_valid) || (|stage_valid);

endmodule
