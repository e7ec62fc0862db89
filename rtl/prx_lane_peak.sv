// Peak rule of one lane: a pending peak per channel and a two-entry record
// queue. The channel's pending peak is read a cycle ahead of the decision, which
// is safe because a lane handles its other channels before the same one again.
module prx_lane_peak #(
  parameter int CHANNEL_BITS = 3,
  localparam int CHANNELS = 1 << CHANNEL_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    sample_ahead,
  input  logic                    sample_valid,
  input  logic [CHANNEL_BITS-1:0] sample_local,
  input  logic [4:0]              sample_channel,
  input  logic [20:0]             sample_sum,
  input  logic [6:0]              sample_history,
  input  logic                    sample_enabled,
  input  logic [23:0]             sample_threshold,
  input  logic [33:0]             sample_index,
  input  logic [33:0]             previous_index,

  output logic                    record_valid,
  input  logic                    record_ready,
  output logic [62:0]             record,
  output logic [1:0]              record_count
);

  // pending peaks
  logic [CHANNELS-1:0]       pending_valid;
  logic [CHANNELS-1:0][20:0] pending_sum;
  logic [CHANNELS-1:0][5:0]  pending_age;

  // decision
  logic        restart;
  logic        candidate;
  logic        held;
  logic [20:0] held_sum;
  logic [5:0]  held_age;
  logic        flush;
  logic        replace;
  logic        grow_older;
  logic        expire;

  always_ff @(posedge clk) begin
    if (sample_ahead) begin
      held     <= pending_valid[sample_local];
      held_sum <= pending_sum[sample_local];
      held_age <= pending_age[sample_local];
    end
  end

  assign restart    = (sample_history == 7'd0);
  assign candidate  = (sample_history >= 7'd64) && sample_enabled && ({3'b000, sample_sum} > sample_threshold);
  assign flush      = restart && held;
  assign replace    = candidate && (!held || (sample_sum > held_sum));
  assign grow_older = held && !restart && !replace;
  assign expire     = grow_older && (held_age == 6'd62);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else if (sample_valid) begin
      if (replace) begin
        pending_valid[sample_local] <= 1'b1;
      end else if (flush || expire) begin
        pending_valid[sample_local] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (replace) begin
        pending_sum[sample_local] <= sample_sum;
        pending_age[sample_local] <= 6'd0;
      end else if (grow_older) begin
        pending_age[sample_local] <= held_age + 1'b1;
      end
    end
  end

  // A flushed peak belongs to the frame before the restart, an expired one
  // to the frame 63 samples back. The subtraction is split at bit 17: the low
  // half and its borrow are taken here, the high half's decrement at the
  // queue.
  logic        report_valid;
  logic [4:0]  report_channel;
  logic [17:0] report_low;
  logic [16:0] report_high;
  logic [20:0] report_metric;
  logic [33:0] report_base_next;
  logic [5:0]  report_age_next;
  logic [33:0] report_index;

  assign report_base_next = flush ? previous_index : sample_index;
  assign report_age_next  = flush ? held_age : 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= sample_valid && (flush || expire);
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      report_channel <= sample_channel;
      report_low     <= {1'b0, report_base_next[16:0]} - {12'd0, report_age_next};
      report_high    <= report_base_next[33:17];
      report_metric  <= held_sum;
    end
  end

  assign report_index = {report_high - {16'd0, report_low[17]}, report_low[16:0]};

  // record queue of {channel, index, metric}
  logic [1:0][59:0] queue;
  logic [59:0]      queue_head;
  logic             queue_write;
  logic             queue_read;
  logic             push;
  logic             pop;

  assign push = report_valid;
  assign pop  = record_valid && record_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write  <= 1'b0;
      queue_read   <= 1'b0;
      record_count <= 2'd0;
    end else begin
      if (push) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      record_count <= record_count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {report_channel, report_index, report_metric};
    end
  end

  assign queue_head   = queue[queue_read];
  assign record_valid = (record_count != 2'd0);
  assign record       = {queue_head[59:21], 3'b000, queue_head[20:0]};

endmodule
