// Derotator of the channelizer. Each channel sample takes three accesses of
// the state memory on a fixed three-cycle rhythm, reading the live NCO word of
// channel k in its first cycle and its program word in the second, and writing
// back the live word of channel k-1 in the third. The FFT output is read from buffer B
// into an eight-entry queue in the cycles the FFT leaves free. Results leave
// through a four-entry queue, and a channel starts only when its place in that
// queue is reserved, so rot_ready can stall us at any time.
module prx_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fft_done_valid,
  input  logic [45:0] fft_done_tag,
  output logic        fft_done_take,

  output logic        b_read_request,
  output logic [5:0]  b_read_address,
  input  logic        b_read_grant,
  input  logic [31:0] b_read_data,

  input  logic        state_cmd_valid,
  output logic        state_cmd_ready,
  input  logic [5:0]  state_cmd_address,
  input  logic [63:0] state_cmd_data,

  output logic        rot_valid,
  input  logic        rot_ready,
  output logic [4:0]  rot_channel,
  output logic [23:0] rot_data,
  output logic [45:0] rot_tag,

  output logic        sweep_done,
  output logic        active,
  output logic        busy
);

  logic        gated_clk;
  logic        gate_enable;

  // frame control
  logic [45:0] tag;
  logic        running;
  logic        writes_done;
  logic        start;
  logic [1:0]  rhythm;
  logic [5:0]  channel;
  logic        start_channel;
  logic        pop;

  // state sweep and commands
  logic        sweeping;
  logic [5:0]  sweep_address;
  logic        command;
  logic [31:0] reload;

  // buffer B reads
  logic [5:0]  read_channel;
  logic [3:0]  x_reserved;
  logic [3:1]  x_arriving;
  logic [31:0] x_queue [0:7];
  logic [2:0]  x_write_pointer;
  logic [2:0]  x_read_pointer;
  logic [3:0]  x_fill;
  logic [31:0] x_stage;

  // state memory
  logic        state_enable;
  logic        state_write;
  logic [5:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data;

  // channel pipeline, index = cycles after the channel start
  logic [7:1]  pipe_valid;
  logic [4:0]  pipe_channel [1:5];
  logic [4:3]  pipe_reload;

  // NCO
  logic [7:0]  nco_phase;
  logic [11:0] cosine;
  logic [11:0] sine;
  logic [31:0] phase_effective;
  logic [31:0] frequency_live;
  logic [31:0] frequency_effective;
  logic [16:0] phase_low;
  logic [16:0] frequency_low;
  logic [15:0] phase_high;
  logic [15:0] frequency_high;
  logic [15:0] rate_high;
  logic [31:0] phase_next;
  logic [31:0] frequency_next;

  // rotation
  logic [15:0] x_1;
  logic [15:0] x_2;
  logic [11:0] c;
  logic [11:0] s;
  logic [11:0] s_negated;
  logic [11:0] sine_negated;
  logic [28:0] multiply_sum;
  logic [28:0] multiply_carry;
  logic [28:0] product_sum;
  logic [28:0] product_carry;
  logic [13:0] low_sum;
  logic [15:0] high_sum;
  logic [15:0] high_carry;
  logic        low_carry;
  logic [15:0] z;
  logic [11:0] z_r;

  // output queue
  logic [23:0] out_queue [0:3];
  logic [1:0]  out_write_pointer;
  logic [1:0]  out_read_pointer;
  logic [2:0]  out_fill;
  logic [2:0]  out_reserved;

  // clock gate
  assign gate_enable = sweeping
                     | running
                     | fft_done_valid
                     | state_cmd_valid
                     | state_cmd_ready
                     | state_enable;

  prx_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // frame control
  assign start = fft_done_valid & sweep_done & ~running;
  assign fft_done_take = start;
  assign pop = rot_valid & rot_ready;
  assign start_channel = running
                       & (rhythm == 2'd0)
                       & ~channel[5]
                       & (x_fill != 4'd0)
                       & (out_reserved != 3'd4);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      writes_done <= 1'b0;
      rhythm      <= '0;
      channel     <= '0;
      rot_channel <= '0;
    end else begin
      if (start) begin
        running     <= 1'b1;
        writes_done <= 1'b0;
        rhythm      <= '0;
        channel     <= '0;
        rot_channel <= '0;
      end else begin
        if (pop) begin
          rot_channel <= rot_channel + 5'd1;
          if (rot_channel == 5'd31) begin
            running <= 1'b0;
          end
        end
        if (pipe_valid[5] && pipe_channel[5] == 5'd31) begin
          writes_done <= 1'b1;
        end
        rhythm <= (rhythm == 2'd2) ? 2'd0 : rhythm + 2'd1;
        if (start_channel) begin
          channel <= channel + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      tag <= fft_done_tag;
    end
  end

  assign rot_tag = tag;
  assign active = running & ~writes_done;
  assign busy = running;

  // buffer B reads into the input queue
  assign b_read_request = running & ~read_channel[5] & (x_reserved != 4'd8);
  assign b_read_address = {tag[0], read_channel[4:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel    <= '0;
      x_reserved      <= '0;
      x_arriving      <= '0;
      x_write_pointer <= '0;
      x_read_pointer  <= '0;
      x_fill          <= '0;
    end else begin
      if (start) begin
        read_channel <= '0;
      end else if (b_read_grant) begin
        read_channel <= read_channel + 6'd1;
      end
      x_reserved <= x_reserved + {3'd0, b_read_grant} - {3'd0, start_channel};
      x_arriving <= {x_arriving[2:1], b_read_grant};
      x_fill     <= x_fill + {3'd0, x_arriving[3]} - {3'd0, start_channel};
      if (x_arriving[3]) begin
        x_write_pointer <= x_write_pointer + 3'd1;
      end
      if (start_channel) begin
        x_read_pointer <= x_read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (x_arriving[3]) begin
      x_queue[x_write_pointer] <= b_read_data;
    end
    if (start_channel) begin
      x_stage <= x_queue[x_read_pointer];
    end
  end

  // state memory: channel accesses, then the sweep, then ring commands
  assign command = state_cmd_valid
                 & ~state_cmd_ready
                 & ~sweeping
                 & ~start_channel
                 & ~pipe_valid[1]
                 & ~pipe_valid[5];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping        <= 1'b1;
      sweep_address   <= '0;
      sweep_done      <= 1'b0;
      state_enable    <= 1'b0;
      state_write     <= 1'b0;
      state_cmd_ready <= 1'b0;
      reload          <= '0;
    end else begin
      state_enable    <= start_channel | pipe_valid[1] | pipe_valid[5] | sweeping | command;
      state_write     <= ~start_channel & ~pipe_valid[1];
      state_cmd_ready <= command;
      if (sweeping) begin
        sweep_address <= sweep_address + 6'd1;
        if (sweep_address == 6'd63) begin
          sweeping   <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
      if (pipe_valid[1]) begin
        reload[pipe_channel[1]] <= 1'b0;
      end
      if (command && state_cmd_address[5]) begin
        reload[state_cmd_address[4:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_channel) begin
      state_address <= {1'b0, channel[4:0]};
    end else if (pipe_valid[1]) begin
      state_address <= {1'b1, pipe_channel[1]};
    end else if (pipe_valid[5]) begin
      state_address    <= {1'b0, pipe_channel[5]};
      state_write_data <= {phase_next, frequency_next};
    end else if (sweeping) begin
      state_address    <= sweep_address;
      state_write_data <= '0;
    end else begin
      state_address    <= state_cmd_address;
      state_write_data <= state_cmd_data;
    end
  end

  prx_sram #(
    .WORDS(64),
    .BITS(64)
  ) u_state (
    .clk(gated_clk),
    .enable(state_enable),
    .write(state_write),
    .address(state_address),
    .write_data(state_write_data),
    .write_mask({64{1'b1}}),
    .read_data(state_read_data)
  );

  // channel pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[6:1], start_channel};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_channel[1] <= channel[4:0];
    for (int stage = 2; stage <= 5; stage++) begin
      pipe_channel[stage] <= pipe_channel[stage-1];
    end
    if (pipe_valid[1]) begin
      pipe_reload[3] <= reload[pipe_channel[1]];
    end
    pipe_reload[4] <= pipe_reload[3];
  end

  // live word, NCO table and rotation operands
  assign nco_phase = pipe_reload[3] ? 8'd0 : state_read_data[63:56];

  prx_derotator_sine u_sine (
    .phase(nco_phase),
    .cosine(cosine),
    .sine(sine),
    .sine_negated(sine_negated)
  );

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[3]) begin
      c               <= cosine;
      s               <= sine;
      s_negated       <= sine_negated;
      x_1             <= x_stage[31:16];
      x_2             <= x_stage[15:0];
      phase_effective <= pipe_reload[3] ? 32'd0 : state_read_data[63:32];
      frequency_live  <= state_read_data[31:0];
    end else if (pipe_valid[4]) begin
      s   <= s_negated;
      x_1 <= x_2;
      x_2 <= x_1;
    end
  end

  // program word, low halves of the NCO update
  assign frequency_effective = pipe_reload[4] ? state_read_data[31:0] : frequency_live;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[4]) begin
      phase_low      <= {1'b0, phase_effective[15:0]} + {1'b0, frequency_effective[15:0]};
      frequency_low  <= {1'b0, frequency_effective[15:0]} + {1'b0, state_read_data[47:32]};
      phase_high     <= phase_effective[31:16];
      frequency_high <= frequency_effective[31:16];
      rate_high      <= state_read_data[63:48];
    end
  end

  // high halves, straight into the write-back
  assign phase_next = {phase_high + frequency_high + {15'd0, phase_low[16]}, phase_low[15:0]};
  assign frequency_next = {frequency_high + rate_high + {15'd0, frequency_low[16]}, frequency_low[15:0]};

  // phase A gives xr*c + xi*s, phase B gives xi*c - xr*s
  prx_fft_multiplier #(
    .A_BITS(16),
    .B_BITS(12),
    .TERMS(2),
    .ADDEND(1'b0),
    .OUT_BITS(29)
  ) u_multiply (
    .a({x_2, x_1}),
    .b({s, c}),
    .addend_sum(29'd0),
    .addend_carry(29'd0),
    .sum(multiply_sum),
    .carry(multiply_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[4] || pipe_valid[5]) begin
      product_sum   <= multiply_sum;
      product_carry <= multiply_carry;
    end
  end

  // z = product >>> 13, added in two halves
  assign low_sum = {1'b0, product_sum[12:0]} + {1'b0, product_carry[12:0]};
  assign z = high_sum + high_carry + {15'd0, low_carry};

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[5] || pipe_valid[6]) begin
      high_sum   <= product_sum[28:13];
      high_carry <= product_carry[28:13];
      low_carry  <= low_sum[13];
    end
    if (pipe_valid[6]) begin
      z_r <= saturate(z);
    end
  end

  function automatic logic [11:0] saturate(input logic [15:0] value);
    if (value[15:11] == 5'b00000 || value[15:11] == 5'b11111) begin
      return value[11:0];
    end else if (value[15]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // output queue
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write_pointer <= '0;
      out_read_pointer  <= '0;
      out_fill          <= '0;
      out_reserved      <= '0;
    end else begin
      if (pipe_valid[7]) begin
        out_write_pointer <= out_write_pointer + 2'd1;
      end
      if (pop) begin
        out_read_pointer <= out_read_pointer + 2'd1;
      end
      out_fill     <= out_fill + {2'd0, pipe_valid[7]} - {2'd0, pop};
      out_reserved <= out_reserved + {2'd0, start_channel} - {2'd0, pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[7]) begin
      out_queue[out_write_pointer] <= {z_r, saturate(z)};
    end
  end

  assign rot_valid = out_fill != 3'd0;
  assign rot_data = out_queue[out_read_pointer];

endmodule
