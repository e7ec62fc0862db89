// Correlator lane, serving one history bank with four lanes or two with two.
// For each channel sample we read slots n-15 to n-1 and then n-16, sum the
// window with the unique word signs, square, add the sums of 16 and 32 samples
// earlier, apply the peak rule, and write the sample, M and A back with two
// masked writes. The writes wait in a hold register until the bank is not
// read, so one bank takes 18 cycles a sample, and a lane with two banks writes
// one while it reads the other.
module prx_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0,
  localparam int BANKS = 4 / LANES,
  localparam int CHANNEL_BITS = (BANKS == 2) ? 4 : 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BANKS-1:0]      stage_valid,
  output logic [BANKS-1:0]      stage_pop,
  input  logic [BANKS-1:0][27:0] stage_entry,

  input  logic [1:0][33:0]      frame_index,
  input  logic [1:0][33:0]      frame_previous_index,
  input  logic [1:0][6:0]       frame_history,
  input  logic [1:0][4:0]       frame_slot,
  input  logic [1:0][15:0]      frame_unique_word,
  input  logic [1:0][23:0]      frame_threshold,
  input  logic [1:0][31:0]      frame_enable,

  output logic                  record_valid,
  input  logic                  record_ready,
  output logic [62:0]           record,

  output logic                  active,
  output logic                  busy
);

  // bank word fields
  localparam int M_LSB = 44;
  localparam int I_LSB = 32;
  localparam int Q_LSB = 20;

  // channel number of a bank select and row
  function automatic logic [4:0] channel_of(input logic [2:0] row, input logic select);
    logic [1:0] bank;
    bank = 2'(LANE + LANES * int'(select));
    return {row, bank};
  endfunction

  function automatic logic [CHANNEL_BITS-1:0] local_of(input logic [2:0] row, input logic select);
    if (BANKS == 2) begin
      return CHANNEL_BITS'({row, select});
    end else begin
      return CHANNEL_BITS'(row);
    end
  endfunction

  // bank choice: a two-bank lane takes its banks in turn, as channels arrive
  logic        next_select;
  logic        head_valid;
  logic [27:0] head_entry;

  assign head_valid = stage_valid[next_select];
  assign head_entry = stage_entry[next_select];

  // read sequencer state
  logic        read_active;
  logic [3:0]  read_count;
  logic        read_select;
  logic [2:0]  read_row;
  logic        read_parity;
  logic [23:0] read_sample;

  // write hold
  logic        hold_valid;
  logic        hold_step;
  logic        hold_select;
  logic        hold_last;
  logic [2:0]  hold_row;
  logic [4:0]  hold_slot;
  logic [23:0] hold_sample;
  logic [18:0] hold_metric;
  logic [19:0] hold_partial;

  logic [1:0]  in_flight;
  logic [1:0]  record_count;

  // issue decisions
  logic read_issue;
  logic read_done;
  logic write_issue;
  logic start;

  assign read_issue  = read_active;
  assign read_done   = !read_active || (read_count == 4'd15);
  assign write_issue = hold_valid && !(read_issue && (read_select == hold_select));
  assign start       = head_valid
                       && read_done
                       && (!hold_valid || (write_issue && hold_step))
                       && (({1'b0, record_count} + {1'b0, in_flight}) <= 3'd1);

  always_comb begin
    stage_pop = '0;
    stage_pop[next_select] = start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_select <= 1'b0;
      read_active <= 1'b0;
      read_count  <= 4'd0;
    end else begin
      if (start) begin
        next_select <= (BANKS == 2) ? !next_select : 1'b0;
        read_active <= 1'b1;
        read_count  <= 4'd0;
      end else if (read_active) begin
        read_active <= (read_count != 4'd15);
        read_count  <= read_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_select <= next_select;
      read_row    <= head_entry[27:25];
      read_parity <= head_entry[24];
      read_sample <= head_entry[23:0];
    end
  end

  // read address and window flags
  logic [3:0]  read_step;
  logic [4:0]  read_slot;
  logic [7:0]  read_address;
  logic [6:0]  read_history;
  logic [15:0] read_unique_word;
  logic        read_sign;
  logic        read_use;

  assign read_history = frame_history[read_parity];
  // The step wraps to 0 on the last read, which gives slot n-16.
  assign read_step    = read_count + 4'd1;
  assign read_slot    = (frame_slot[read_parity] ^ 5'd16) + {1'b0, read_step};
  assign read_address = {read_row, read_slot};
  assign read_unique_word = frame_unique_word[read_parity];
  assign read_sign    = read_unique_word[read_count];
  assign read_use     = ({3'd0, 4'd15 - read_count} <= read_history);

  // macro control, registered per bank
  logic [BANKS-1:0]      memory_enable;
  logic [BANKS-1:0]      memory_write;
  logic [BANKS-1:0]      memory_partial;
  logic [BANKS-1:0][7:0] memory_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        memory_enable[b] <= (read_issue && (read_select == 1'(b))) || (write_issue && (hold_select == 1'(b)));
        memory_write[b]  <= write_issue && (hold_select == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_issue && (read_select == 1'(b))) begin
        memory_address[b] <= read_address;
      end else if (write_issue && (hold_select == 1'(b))) begin
        memory_address[b] <= {hold_row, hold_slot ^ {hold_step, 4'd0}};
        memory_partial[b] <= hold_step;
      end
    end
  end

  // history banks
  logic [63:0]            write_word;
  logic [BANKS-1:0][63:0] read_word;

  assign write_word = {1'b0, hold_metric, hold_sample, hold_partial};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] write_mask;

    assign write_mask = memory_partial[b] ? {44'd0, {20{1'b1}}} : {{44{1'b1}}, 20'd0};

    prx_sram #(
      .WORDS(256),
      .BITS (64)
    ) u_bank (
      .clk       (clk),
      .enable    (memory_enable[b]),
      .write     (memory_write[b]),
      .address   (memory_address[b]),
      .write_data(write_word),
      .write_mask(write_mask),
      .read_data (read_word[b])
    );
  end

  // read data flags, three cycles behind the issue decision
  logic [2:0] data_valid;
  logic [2:0] data_first;
  logic [2:0] data_last;
  logic [2:0] data_sign;
  logic [2:0] data_use;
  logic [2:0] data_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    data_first  <= {data_first[1:0], read_count == 4'd0};
    data_last   <= {data_last[1:0], read_count == 4'd15};
    data_sign   <= {data_sign[1:0], read_sign};
    data_use    <= {data_use[1:0], read_use};
    data_select <= {data_select[1:0], read_select};
  end

  // post context, taken when the last read of a sample is issued
  logic        post_select;
  logic [2:0]  post_row;
  logic        post_parity;
  logic [23:0] post_sample;

  always_ff @(posedge clk) begin
    if (read_issue && (read_count == 4'd15)) begin
      post_select <= read_select;
      post_row    <= read_row;
      post_parity <= read_parity;
      post_sample <= read_sample;
    end
  end

  logic [6:0]  post_history;
  logic [31:0] post_enable;

  assign post_history = frame_history[post_parity];
  assign post_enable  = frame_enable[post_parity];

  // coherent sum
  logic [63:0] data_word;
  logic [11:0] term_i;
  logic [11:0] term_q;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [16:0] base_i;
  logic [16:0] base_q;

  assign data_word = read_word[data_select[2]];
  assign term_i    = data_last[2] ? post_sample[23:12] : data_word[I_LSB +: 12];
  assign term_q    = data_last[2] ? post_sample[11:0] : data_word[Q_LSB +: 12];
  assign base_i    = data_first[2] ? 17'd0 : sum_i;
  assign base_q    = data_first[2] ? 17'd0 : sum_q;

  always_ff @(posedge clk) begin
    if (data_valid[2] && data_use[2]) begin
      if (data_sign[2]) begin
        sum_i <= base_i + {{5{term_i[11]}}, term_i};
        sum_q <= base_q + {{5{term_q[11]}}, term_q};
      end else begin
        sum_i <= base_i - {{5{term_i[11]}}, term_i};
        sum_q <= base_q - {{5{term_q[11]}}, term_q};
      end
    end else if (data_valid[2]) begin
      sum_i <= base_i;
      sum_q <= base_q;
    end
  end

  // M and A of 16 and 32 samples earlier, from slot n-16
  logic [18:0] old_metric;
  logic [19:0] old_partial;

  always_ff @(posedge clk) begin
    if (data_valid[2] && data_last[2]) begin
      old_metric  <= (post_history >= 7'd16) ? data_word[M_LSB +: 19] : 19'd0;
      old_partial <= (post_history >= 7'd32) ? data_word[19:0] : 20'd0;
    end
  end

  // post stages
  logic [12:1] post_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[11:1], data_valid[2] && data_last[2]};
    end
  end

  // Squares in four passes, I by its low and high byte and then Q, on two
  // 16x4 multipliers whose products are added in the next cycle. The power
  // accumulates the shifted pass results.
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] factor_wide;
  logic [7:0]  factor_narrow;
  logic [7:0]  factor_next;
  logic [15:0] factor_q;
  logic [19:0] product_low;
  logic [19:0] product_high;
  logic [23:0] product;
  logic [31:0] power;
  logic [18:0] metric;
  logic [19:0] partial;
  logic [20:0] sum;

  // A window of 12-bit samples keeps |C| at or below 32768.
  assign magnitude_i = sum_i[16] ? 16'(17'd0 - sum_i) : sum_i[15:0];
  assign magnitude_q = sum_q[16] ? 16'(17'd0 - sum_q) : sum_q[15:0];

  always_ff @(posedge clk) begin
    if (post_valid[1]) begin
      factor_wide   <= magnitude_i;
      factor_narrow <= magnitude_i[7:0];
      factor_next   <= magnitude_i[15:8];
      factor_q      <= magnitude_q;
    end else if (post_valid[2]) begin
      factor_narrow <= factor_next;
    end else if (post_valid[3]) begin
      factor_wide   <= factor_q;
      factor_narrow <= factor_q[7:0];
    end else if (post_valid[4]) begin
      factor_narrow <= factor_q[15:8];
    end
  end

  always_ff @(posedge clk) begin
    product_low  <= factor_wide * factor_narrow[3:0];
    product_high <= factor_wide * factor_narrow[7:4];
    product      <= {4'd0, product_low} + {product_high, 4'd0};
  end

  // Low-byte and high-byte passes collect apart, so each add is 25 bits and
  // the 32-bit power is one add of its own a cycle later.
  logic [24:0] power_low;
  logic [24:0] power_high;

  always_ff @(posedge clk) begin
    if (post_valid[4]) begin
      power_low <= {1'b0, product};
    end else if (post_valid[6]) begin
      power_low <= power_low + {1'b0, product};
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid[5]) begin
      power_high <= {1'b0, product};
    end else if (post_valid[7]) begin
      power_high <= power_high + {1'b0, product};
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid[8]) begin
      power[7:0]  <= power_low[7:0];
      power[31:8] <= 24'(power_high) + 24'(power_low[24:8]);
    end
  end

  // The sums run freely, because their inputs hold still while they are used.
  assign metric = power[31:13];

  always_ff @(posedge clk) begin
    partial <= {1'b0, metric} + {1'b0, old_metric};
    sum     <= {1'b0, partial} + {1'b0, old_partial};
  end

  // write hold, filled when A is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_step  <= 1'b0;
    end else begin
      if (post_valid[10]) begin
        hold_valid <= 1'b1;
        hold_step  <= 1'b0;
      end else if (write_issue) begin
        hold_valid <= !hold_step;
        hold_step  <= !hold_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid[10]) begin
      hold_select  <= post_select;
      hold_last    <= (post_row == 3'd7) && (post_select == 1'(BANKS - 1));
      hold_row     <= post_row;
      hold_slot    <= frame_slot[post_parity];
      hold_sample  <= post_sample;
      hold_metric  <= metric;
      hold_partial <= partial;
    end
  end

  // samples between the pop and the peak decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + start - post_valid[12];
    end
  end

  // peak rule
  logic [4:0] post_channel;

  assign post_channel = channel_of(post_row, post_select);

  prx_lane_peak #(
    .CHANNEL_BITS(CHANNEL_BITS)
  ) u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_ahead    (post_valid[10]),
    .sample_valid    (post_valid[11]),
    .sample_local    (local_of(post_row, post_select)),
    .sample_channel  (post_channel),
    .sample_sum      (sum),
    .sample_history  (post_history),
    .sample_enabled  (post_enable[post_channel]),
    .sample_threshold(frame_threshold[post_parity]),
    .sample_index    (frame_index[post_parity]),
    .previous_index  (frame_previous_index[post_parity]),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record          (record),
    .record_count    (record_count)
  );

  // Frame activity, from the pop of the lane's first channel to the last
  // write. When the next frame starts before that write, the flag still drops
  // for one cycle and the new frame is counted from there, so the busy monitor
  // sees every frame apart.
  logic frame_start;
  logic frame_end;
  logic frame_waiting;

  assign frame_start = start && (head_entry[27:25] == 3'd0) && !next_select;
  assign frame_end   = write_issue && hold_step && hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      frame_waiting <= 1'b0;
    end else begin
      if (frame_end) begin
        active        <= 1'b0;
        frame_waiting <= frame_waiting || frame_start;
      end else if (frame_start && active) begin
        frame_waiting <= 1'b1;
      end else if (!active && (frame_start || frame_waiting)) begin
        active        <= 1'b1;
        frame_waiting <= 1'b0;
      end
    end
  end

  assign busy = (|stage_valid) || (in_flight != 2'd0) || hold_valid || (|memory_enable) || record_valid || frame_waiting;

endmodule
