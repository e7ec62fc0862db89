// Frame assembly from the input FIFO to the channelizer.
//
// Samples leave the FIFO into one register and go to the FIR one at a time.
// A frame starts at an index that is a multiple of 32 and is committed when
// its 32 indexes have arrived in order. A gap, a FIFO clear, the stop detector
// or idle_req drops the partial frame, and the samples then wait for the next
// multiple of 32. Each committed frame gets its tag here.
module prx_frame_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // input FIFO read side
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [63:0] fifo_data,
  input  logic        fifo_blocked,

  input  logic        drop_request,

  // to the channelizer
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [4:0]  smp_branch,
  output logic [4:0]  smp_slot,
  output logic [23:0] smp_data,
  output logic        commit_valid,
  output logic [45:0] commit_tag,
  input  logic        fir_waiting,

  // status
  output logic        frame_idle,
  output logic [15:0] frames_committed,
  output logic [15:0] frames_dropped
);

  localparam logic [6:0] HISTORY_LIMIT = 7'd64;

  // sample register
  logic        held_valid;
  logic [39:0] held_index;
  logic [23:0] held_data;
  logic        held_done;
  logic        offered;
  logic        flush;

  // A sample already offered to the FIR stays until it is taken, so a drop
  // waits for it.
  assign flush      = (drop_request || fifo_blocked) && !offered;
  assign fifo_ready = !held_valid || held_done || flush;

  always_ff @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      held_index <= fifo_data[63:24];
      held_data  <= fifo_data[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (flush) begin
      held_valid <= 1'b0;
    end else if (fifo_ready) begin
      held_valid <= fifo_valid;
    end
  end

  // frame assembly
  logic        assembling;
  logic [34:0] frame_base;
  logic [4:0]  next_branch;
  logic        in_order;
  logic        starts_frame;
  logic        accept;
  logic        last_sample;
  logic        sample_taken;

  assign in_order     = assembling && held_index == {frame_base, next_branch};
  assign starts_frame = held_index[4:0] == 5'd0;
  assign accept       = held_valid && !flush && (in_order || starts_frame);
  assign last_sample  = held_index[4:0] == 5'd31;

  // The 32nd sample waits while the FIR still holds a committed frame.
  assign smp_valid    = accept && !(last_sample && fir_waiting);
  assign smp_branch   = held_index[4:0];
  assign smp_slot     = frames_committed[4:0];
  assign smp_data     = held_data;
  assign sample_taken = smp_valid && smp_ready;
  assign held_done    = held_valid && (!accept || sample_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= smp_valid && !smp_ready;
    end
  end

  // A sample that neither continues nor starts a frame ends the frame being
  // assembled, and so does a flush. A sample that starts a frame while one
  // is assembled also counts as a drop of the earlier one.
  logic frame_lost;

  assign frame_lost = assembling && (flush || (held_valid && !in_order));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembling  <= 1'b0;
      frame_base  <= '0;
      next_branch <= '0;
    end else if (sample_taken) begin
      assembling  <= !last_sample;
      frame_base  <= held_index[39:5];
      next_branch <= held_index[4:0] + 5'd1;
    end else if (frame_lost) begin
      assembling <= 1'b0;
    end
  end

  // commit and tag
  logic        committed_any;
  logic [33:0] expected_frame;
  logic [6:0]  history;
  logic [33:0] frame_index;
  logic        restart;
  logic [6:0]  history_next;
  logic        commit;

  assign commit       = sample_taken && last_sample;
  assign frame_index  = held_index[38:5];
  assign restart      = !committed_any || frame_index != expected_frame;
  assign history_next = restart ? 7'd0 : (history == HISTORY_LIMIT) ? HISTORY_LIMIT : history + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid     <= 1'b0;
      committed_any    <= 1'b0;
      history          <= '0;
      frames_committed <= '0;
    end else begin
      commit_valid <= commit;
      if (commit) begin
        committed_any    <= 1'b1;
        history          <= history_next;
        frames_committed <= frames_committed + 16'd1;
      end
    end
  end

  // The tag and the next expected frame change only at a commit, so they sit
  // behind one clock gate.
  logic tag_clk;

  prx_clock_gate u_clock_gate_tag (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    commit_tag     <= {frame_index, history_next, frames_committed[4:0]};
    expected_frame <= frame_index + 34'd1;
  end

  // drop count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_dropped <= '0;
    end else if (frame_lost) begin
      frames_dropped <= frames_dropped + 16'd1;
    end
  end

  assign frame_idle = !assembling && !held_valid && !commit_valid;

endmodule
