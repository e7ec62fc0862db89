// 32-point radix-2 FFT of the channelizer over buffers A and B. Each stage
// reads one buffer and writes the other at one butterfly per two cycles,
// reading b before a and writing the results 9 and 10 cycles after the read
// of a. FIR writes into A win, so we skip a read of A in a cycle with a FIR
// write, and in the stages that write A we hold back the read of a while the
// FIR issues tap 5 or 6 (its branch result then lands in A exactly 10 or 9
// cycles later). A stage starts only after the previous stage's last write,
// and the derotator reads B in the cycles we leave free.
module prx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fir_write_valid,
  input  logic [5:0]  fir_write_address,
  input  logic [31:0] fir_write_data,
  input  logic        fir_issue_valid,
  input  logic [2:0]  fir_issue_tap,
  input  logic        fir_done_valid,
  input  logic [45:0] fir_done_tag,
  output logic        fir_done_take,

  input  logic        b_read_request,
  input  logic [5:0]  b_read_address,
  output logic        b_read_grant,
  output logic [31:0] b_read_data,

  output logic        done_valid,
  output logic [45:0] done_tag,
  input  logic        done_take,

  output logic        active,
  output logic        busy
);

  logic        gated_clk;
  logic        gate_enable;

  // frame control
  logic [45:0] tag;
  logic        running;
  logic        done;
  logic        start;
  logic        half;

  // read sequencer
  logic [2:0]  read_stage;
  logic [3:0]  read_index;
  logic        read_phase;
  logic        read_finished;
  logic        barrier;
  logic [2:0]  outstanding;
  logic        source_a;
  logic        source_free;
  logic        may_read;
  logic        issue_b;
  logic        issue_a;
  logic        fir_write_ahead;
  logic        issue;
  logic [4:0]  read_position_i;
  logic [4:0]  read_position_j;
  logic [3:0]  read_exponent;
  logic [5:0]  read_address;

  // write sequencer
  logic [2:0]  write_stage;
  logic [3:0]  write_index;
  logic [4:0]  write_position_i;
  logic [4:0]  write_position_j;
  logic        write_i;
  logic        write_j;
  logic        write_a;
  logic        last_write;

  // buffers
  logic        a_enable;
  logic        a_write;
  logic [5:0]  a_address;
  logic [63:0] a_write_data;
  logic [63:0] a_read_data;
  logic        b_enable;
  logic        b_write;
  logic [5:0]  b_address;
  logic [63:0] b_write_data;
  logic [63:0] b_read_data_full;
  logic [2:1]  derotator_read;
  logic [31:0] write_data;

  // operand pipelines, index = cycles after the read
  logic [3:1]  b_valid;
  logic [3:1]  b_source;
  logic [9:1]  a_valid;
  logic [3:1]  a_source;
  logic [3:0]  a_exponent [1:4];
  logic [31:0] source_data;

  // butterfly
  logic [31:0]        b_hold;
  logic [15:0]        b_r;
  logic [15:0]        b_i;
  logic [3:0]         twiddle_exponent;
  logic [15:0]        w_1_next;
  logic [15:0]        w_2_next;
  logic [15:0]        w_1;
  logic [15:0]        w_2;
  logic [31:0]        a_4;
  logic [31:0]        a_6;
  logic [15:0]        a_i_8;
  logic [17:0]        a_r_wide;
  logic [17:0]        a_i_wide;
  logic [17:0]        t_wide;
  logic [31:0]        multiply_sum;
  logic [31:0]        multiply_carry;
  logic [31:0]        product_sum;
  logic [31:0]        product_carry;
  logic [15:0]        low_sum;
  logic [16:0]        high_sum;
  logic [16:0]        high_carry;
  logic               low_carry;
  logic [16:0]        t;
  logic [15:0]        out_r_i;
  logic [15:0]        out_r_j;
  logic [15:0]        out_i_j;

  // clock gate
  assign gate_enable = running
                     | done
                     | fir_write_valid
                     | fir_done_valid
                     | b_read_request
                     | a_enable
                     | b_enable
                     | derotator_read[2];

  prx_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // butterfly positions and twiddle exponent
  function automatic logic [4:0] position_i(input logic [2:0] stage, input logic [3:0] index);
    case (stage)
      3'd0:    return {index, 1'b0};
      3'd1:    return {index[3:1], 1'b0, index[0]};
      3'd2:    return {index[3:2], 1'b0, index[1:0]};
      3'd3:    return {index[3], 1'b0, index[2:0]};
      default: return {1'b0, index};
    endcase
  endfunction

  function automatic logic [4:0] position_j(input logic [2:0] stage, input logic [3:0] index);
    case (stage)
      3'd0:    return {index, 1'b1};
      3'd1:    return {index[3:1], 1'b1, index[0]};
      3'd2:    return {index[3:2], 1'b1, index[1:0]};
      3'd3:    return {index[3], 1'b1, index[2:0]};
      default: return {1'b1, index};
    endcase
  endfunction

  function automatic logic [3:0] exponent(input logic [2:0] stage, input logic [3:0] index);
    case (stage)
      3'd0:    return 4'd0;
      3'd1:    return {index[0], 3'd0};
      3'd2:    return {index[1:0], 2'd0};
      3'd3:    return {index[2:0], 1'b0};
      default: return index;
    endcase
  endfunction

  // frame control
  assign start = fir_done_valid & ~running & ~done;
  assign fir_done_take = start;
  assign half = tag[0];
  assign last_write = write_j & (write_stage == 3'd4) & (write_index == 4'd15);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (last_write) begin
        running <= 1'b0;
        done    <= 1'b1;
      end else if (done_take) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      tag <= fir_done_tag;
    end
  end

  assign done_valid = done;
  assign done_tag = tag;
  assign active = running;
  assign busy = running | done;

  // read sequencer
  assign source_a = ~read_stage[0];
  assign source_free = ~source_a | ~fir_write_valid;
  assign may_read = running & ~read_finished & (~barrier | (outstanding == 3'd0)) & source_free;
  assign issue_b = may_read & ~read_phase;
  assign fir_write_ahead = fir_issue_valid & ((fir_issue_tap == 3'd5) | (fir_issue_tap == 3'd6));
  assign issue_a = may_read & read_phase & (source_a | ~fir_write_ahead);
  assign issue = issue_b | issue_a;
  assign read_position_i = position_i(read_stage, read_index);
  assign read_position_j = position_j(read_stage, read_index);
  assign read_exponent = exponent(read_stage, read_index);
  assign read_address = {half, read_phase ? read_position_i : read_position_j};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage    <= '0;
      read_index    <= '0;
      read_phase    <= 1'b0;
      read_finished <= 1'b0;
      barrier       <= 1'b0;
      outstanding   <= '0;
    end else begin
      if (start) begin
        read_stage    <= '0;
        read_index    <= '0;
        read_phase    <= 1'b0;
        read_finished <= 1'b0;
        barrier       <= 1'b0;
      end else begin
        if (issue) begin
          read_phase <= ~read_phase;
        end
        if (issue_b) begin
          barrier <= 1'b0;
        end
        if (issue_a) begin
          read_index <= read_index + 4'd1;
          if (read_index == 4'd15) begin
            read_stage <= read_stage + 3'd1;
            barrier    <= 1'b1;
            if (read_stage == 3'd4) begin
              read_finished <= 1'b1;
            end
          end
        end
      end

      if (issue_a && !write_j) begin
        outstanding <= outstanding + 3'd1;
      end else if (!issue_a && write_j) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  // write sequencer
  assign write_i = a_valid[8];
  assign write_j = a_valid[9];
  assign write_a = write_stage[0];
  assign write_position_i = position_i(write_stage, write_index);
  assign write_position_j = position_j(write_stage, write_index);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= '0;
      write_index <= '0;
    end else begin
      if (start) begin
        write_stage <= '0;
        write_index <= '0;
      end else if (write_j) begin
        write_index <= write_index + 4'd1;
        if (write_index == 4'd15) begin
          write_stage <= write_stage + 3'd1;
        end
      end
    end
  end

  // buffer A, FIR writes first
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write  <= 1'b0;
    end else begin
      a_enable <= fir_write_valid | (issue & source_a) | ((write_i | write_j) & write_a);
      a_write  <= fir_write_valid | ~(issue & source_a);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fir_write_valid) begin
      a_address    <= fir_write_address;
      a_write_data <= {32'd0, fir_write_data};
    end else if (issue && source_a) begin
      a_address <= read_address;
    end else begin
      a_address    <= {half, write_i ? write_position_i : write_position_j};
      a_write_data <= {32'd0, write_data};
    end
  end

  prx_sram #(
    .WORDS(64),
    .BITS(64)
  ) u_buffer_a (
    .clk(gated_clk),
    .enable(a_enable),
    .write(a_write),
    .address(a_address),
    .write_data(a_write_data),
    .write_mask({64{1'b1}}),
    .read_data(a_read_data)
  );

  // buffer B, derotator reads last
  assign b_read_grant = b_read_request & ~(issue & ~source_a) & ~((write_i | write_j) & ~write_a);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable       <= 1'b0;
      b_write        <= 1'b0;
      derotator_read <= '0;
    end else begin
      b_enable       <= (issue & ~source_a) | ((write_i | write_j) & ~write_a) | b_read_grant;
      b_write        <= ~(issue & ~source_a) & ~b_read_grant;
      derotator_read <= {derotator_read[1], b_read_grant};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue && !source_a) begin
      b_address <= read_address;
    end else if ((write_i || write_j) && !write_a) begin
      b_address    <= {half, write_i ? write_position_i : write_position_j};
      b_write_data <= {32'd0, write_data};
    end else begin
      b_address <= b_read_address;
    end
  end

  prx_sram #(
    .WORDS(64),
    .BITS(64)
  ) u_buffer_b (
    .clk(gated_clk),
    .enable(b_enable),
    .write(b_write),
    .address(b_address),
    .write_data(b_write_data),
    .write_mask({64{1'b1}}),
    .read_data(b_read_data_full)
  );

  assign b_read_data = b_read_data_full[31:0];

  // operand pipelines
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= '0;
      a_valid <= '0;
    end else begin
      b_valid <= {b_valid[2:1], issue_b};
      a_valid <= {a_valid[8:1], issue_a};
    end
  end

  always_ff @(posedge gated_clk) begin
    b_source      <= {b_source[2:1], source_a};
    a_source      <= {a_source[2:1], source_a};
    a_exponent[1] <= read_exponent;
    a_exponent[2] <= a_exponent[1];
    a_exponent[3] <= a_exponent[2];
    a_exponent[4] <= a_exponent[3];
  end

  assign source_data = (b_valid[3] ? b_source[3] : a_source[3]) ? a_read_data[31:0] : b_read_data_full[31:0];

  // phase 1 takes (wr, -wi), phase 2 takes (wi, wr)
  assign twiddle_exponent = a_valid[4] ? a_exponent[4] : a_exponent[3];

  prx_fft_twiddle u_twiddle (
    .exponent(twiddle_exponent),
    .second(a_valid[4]),
    .w_1(w_1_next),
    .w_2(w_2_next)
  );

  // b waits in b_hold until a arrives
  always_ff @(posedge gated_clk) begin
    if (b_valid[3]) begin
      b_hold <= source_data;
    end
    if (a_valid[3]) begin
      b_r <= b_hold[31:16];
      b_i <= b_hold[15:0];
      a_4 <= source_data;
    end
    if (a_valid[3] || a_valid[4]) begin
      w_1 <= w_1_next;
      w_2 <= w_2_next;
    end
    if (a_valid[5]) begin
      a_6 <= a_4;
    end
    if (a_valid[7]) begin
      a_i_8 <= a_6[15:0];
    end
  end

  // phase 1 gives br*wr - bi*wi, phase 2 gives br*wi + bi*wr
  prx_fft_multiplier #(
    .A_BITS(16),
    .B_BITS(16),
    .TERMS(2),
    .ADDEND(1'b0),
    .OUT_BITS(32)
  ) u_multiply (
    .a({b_i, b_r}),
    .b({w_2, w_1}),
    .addend_sum(32'd0),
    .addend_carry(32'd0),
    .sum(multiply_sum),
    .carry(multiply_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (a_valid[4] || a_valid[5]) begin
      product_sum   <= multiply_sum;
      product_carry <= multiply_carry;
    end
  end

  // t = product >>> 15, added in two halves
  assign low_sum = {1'b0, product_sum[14:0]} + {1'b0, product_carry[14:0]};

  always_ff @(posedge gated_clk) begin
    if (a_valid[5] || a_valid[6]) begin
      high_sum   <= product_sum[31:15];
      high_carry <= product_carry[31:15];
      low_carry  <= low_sum[15];
    end
    if (a_valid[6] || a_valid[7]) begin
      t <= high_sum + high_carry + {16'd0, low_carry};
    end
  end

  function automatic logic [15:0] halve(input logic [17:0] sum);
    if (sum[17] == sum[16]) begin
      return sum[16:1];
    end else if (sum[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // a + t and a - t, real parts with tr, then imaginary parts with ti
  assign a_r_wide = {{2{a_6[31]}}, a_6[31:16]};
  assign a_i_wide = {{2{a_i_8[15]}}, a_i_8};
  assign t_wide = {t[16], t};

  always_ff @(posedge gated_clk) begin
    if (a_valid[7]) begin
      out_r_i <= halve(a_r_wide + t_wide);
      out_r_j <= halve(a_r_wide - t_wide);
    end
    if (a_valid[8]) begin
      out_i_j <= halve(a_i_wide - t_wide);
    end
  end

  assign write_data = write_i ? {out_r_i, halve(a_i_wide + t_wide)} : {out_r_j, out_i_j};

endmodule
