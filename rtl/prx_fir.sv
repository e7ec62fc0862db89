// Polyphase FIR of the channelizer. After a commit we run 32 branches of 8
// taps, one tap per cycle, and write each branch result into FFT buffer A 8
// cycles after its last tap is issued. Each delay-line word is read once per
// branch and serves both of its slots, so the delay line is free in at least
// three cycles out of eight, and a sample that meets a FIR read waits in a
// holding register for the next of them. The FIR therefore never stalls, and
// the FFT plans its accesses of buffer A around the tap count it sees.
module prx_fir (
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

  output logic        out_valid,
  output logic [5:0]  out_address,
  output logic [31:0] out_data,
  output logic        issue_valid,
  output logic [2:0]  issue_tap,

  output logic        done_valid,
  output logic [45:0] done_tag,
  input  logic        done_take,

  output logic        fir_waiting,
  output logic        sweep_done,
  output logic        active,
  output logic        busy
);

  logic        gated_clk;
  logic        gate_enable;

  // frame control
  logic [45:0] waiting_tag;
  logic [45:0] tag;
  logic        running;
  logic        draining;
  logic        done;
  logic [4:0]  branch;
  logic [2:0]  tap;
  logic        start;
  logic        issue;

  // coefficient sweep
  logic        sweeping;
  logic [7:0]  sweep_address;

  // sample holding register
  logic        hold_valid;
  logic [7:0]  hold_address;
  logic        hold_odd;
  logic [23:0] hold_data;
  logic        accept;

  // memory requests
  logic        line_enable;
  logic        line_write;
  logic [7:0]  line_address;
  logic [47:0] line_write_data;
  logic [47:0] line_write_mask;
  logic [47:0] line_read_data;
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_address;
  logic [15:0] coef_write_data;
  logic [15:0] coef_read_data;

  // tap issue
  logic [6:0]  history;
  logic [3:0]  tap_slot;
  logic        tap_read;
  logic        line_read;
  logic        coef_command;

  // tap pipeline, index = cycles after issue
  logic [6:1]  pipe_valid;
  logic [3:1]  pipe_read;
  logic [3:1]  pipe_odd;
  logic [3:1]  pipe_zero;
  logic [4:1]  pipe_first;
  logic [6:1]  pipe_last;
  logic [4:0]  pipe_branch [1:6];

  // datapath
  logic [23:0]        pair_even;
  logic [23:0]        sample;
  logic [11:0]        x_i;
  logic [11:0]        x_q;
  logic [15:0]        h;
  logic [30:0]        addend_i_sum;
  logic [30:0]        addend_i_carry;
  logic [30:0]        addend_q_sum;
  logic [30:0]        addend_q_carry;
  logic [30:0]        multiply_i_sum;
  logic [30:0]        multiply_i_carry;
  logic [30:0]        multiply_q_sum;
  logic [30:0]        multiply_q_carry;
  logic [30:0]        acc_i_sum;
  logic [30:0]        acc_i_carry;
  logic [30:0]        acc_q_sum;
  logic [30:0]        acc_q_carry;
  logic [16:0]        low_i;
  logic [16:0]        low_q;
  logic [14:0]        high_i_sum;
  logic [14:0]        high_i_carry;
  logic [3:0]         low_i_bits;
  logic [14:0]        high_q_sum;
  logic [14:0]        high_q_carry;
  logic [3:0]         low_q_bits;
  logic [17:0]        result_i;
  logic [17:0]        result_q;
  logic [15:0]        y_i;
  logic [15:0]        y_q;
  logic               out_final;

  // clock gate
  assign gate_enable = sweeping
                     | running
                     | draining
                     | done
                     | fir_waiting
                     | commit_valid
                     | smp_valid
                     | hold_valid
                     | ~smp_ready
                     | coef_cmd_valid
                     | coef_cmd_ready
                     | line_enable
                     | coef_enable;

  prx_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // frame queue and tap sequencer
  assign start = fir_waiting & sweep_done & ~running & ~draining & ~done;
  assign issue = running;
  assign history = tag[11:5];
  assign tap_slot = tag[3:0] - {1'b0, tap};
  assign tap_read = (tap == 3'd0) | tap_slot[0];
  assign line_read = issue & tap_read;
  assign issue_valid = issue;
  assign issue_tap = tap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_waiting <= 1'b0;
      running     <= 1'b0;
      draining    <= 1'b0;
      done        <= 1'b0;
      branch      <= '0;
      tap         <= '0;
    end else begin
      if (commit_valid) begin
        fir_waiting <= 1'b1;
      end else if (start) begin
        fir_waiting <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
        branch  <= '0;
        tap     <= '0;
      end else if (issue) begin
        tap <= tap + 3'd1;
        if (tap == 3'd7) begin
          branch <= branch + 5'd1;
          if (branch == 5'd31) begin
            running  <= 1'b0;
            draining <= 1'b1;
          end
        end
      end

      if (out_final) begin
        draining <= 1'b0;
        done     <= 1'b1;
      end else if (done_take) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit_valid) begin
      waiting_tag <= commit_tag;
    end
    if (start) begin
      tag <= waiting_tag;
    end
  end

  assign done_valid = done;
  assign done_tag = tag;
  assign active = running | draining;
  assign busy = fir_waiting | running | draining | done;

  // sample holding register
  assign accept = smp_valid & smp_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      smp_ready  <= 1'b0;
    end else begin
      if (hold_valid) begin
        hold_valid <= line_read;
        smp_ready  <= ~line_read;
      end else begin
        hold_valid <= accept & line_read;
        smp_ready  <= ~(accept & line_read);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      hold_address <= {smp_branch, smp_slot[3:1]};
      hold_odd     <= smp_slot[0];
      hold_data    <= smp_data;
    end
  end

  // delay line requests
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable <= 1'b0;
      line_write  <= 1'b0;
    end else begin
      line_enable <= line_read | hold_valid | accept;
      line_write  <= ~line_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (line_read) begin
      line_address <= {branch, tap_slot[3:1]};
    end else if (hold_valid) begin
      line_address    <= hold_address;
      line_write_data <= {hold_data, hold_data};
      line_write_mask <= hold_odd ? {24'h000000, 24'hffffff} : {24'hffffff, 24'h000000};
    end else begin
      line_address    <= {smp_branch, smp_slot[3:1]};
      line_write_data <= {smp_data, smp_data};
      line_write_mask <= smp_slot[0] ? {24'h000000, 24'hffffff} : {24'hffffff, 24'h000000};
    end
  end

  prx_sram #(
    .WORDS(256),
    .BITS(48)
  ) u_delay_line (
    .clk(gated_clk),
    .enable(line_enable),
    .write(line_write),
    .address(line_address),
    .write_data(line_write_data),
    .write_mask(line_write_mask),
    .read_data(line_read_data)
  );

  // coefficient requests: taps, then the sweep, then ring commands
  assign coef_command = coef_cmd_valid & ~coef_cmd_ready & ~issue & ~sweeping;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping       <= 1'b1;
      sweep_address  <= '0;
      sweep_done     <= 1'b0;
      coef_enable    <= 1'b0;
      coef_write     <= 1'b0;
      coef_cmd_ready <= 1'b0;
    end else begin
      coef_enable    <= issue | sweeping | coef_command;
      coef_write     <= ~issue;
      coef_cmd_ready <= coef_command;
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweeping   <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      coef_address <= {branch, tap};
    end else if (sweeping) begin
      coef_address    <= sweep_address;
      coef_write_data <= '0;
    end else begin
      coef_address    <= coef_cmd_address;
      coef_write_data <= coef_cmd_data;
    end
  end

  prx_sram #(
    .WORDS(256),
    .BITS(16)
  ) u_coefficients (
    .clk(gated_clk),
    .enable(coef_enable),
    .write(coef_write),
    .address(coef_address),
    .write_data(coef_write_data),
    .write_mask(16'hffff),
    .read_data(coef_read_data)
  );

  // tap pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[5:1], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_read      <= {pipe_read[2:1], tap_read};
    pipe_odd       <= {pipe_odd[2:1], tap_slot[0]};
    pipe_zero      <= {pipe_zero[2:1], {4'd0, tap} > history};
    pipe_first     <= {pipe_first[3:1], tap == 3'd0};
    pipe_last      <= {pipe_last[5:1], tap == 3'd7};
    pipe_branch[1] <= branch;
    for (int stage = 2; stage <= 6; stage++) begin
      pipe_branch[stage] <= pipe_branch[stage-1];
    end
  end

  // slot select, older taps than the history read as zero
  always_comb begin
    if (pipe_zero[3]) begin
      sample = '0;
    end else if (!pipe_read[3]) begin
      sample = pair_even;
    end else if (pipe_odd[3]) begin
      sample = line_read_data[23:0];
    end else begin
      sample = line_read_data[47:24];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[3] && pipe_read[3]) begin
      pair_even <= line_read_data[47:24];
    end
    if (pipe_valid[3]) begin
      x_i <= sample[23:12];
      x_q <= sample[11:0];
      h   <= coef_read_data;
    end
  end

  // multiply and accumulate in carry-save form
  assign addend_i_sum = pipe_first[4] ? 31'd0 : acc_i_sum;
  assign addend_i_carry = pipe_first[4] ? 31'd0 : acc_i_carry;
  assign addend_q_sum = pipe_first[4] ? 31'd0 : acc_q_sum;
  assign addend_q_carry = pipe_first[4] ? 31'd0 : acc_q_carry;

  prx_fft_multiplier #(
    .A_BITS(16),
    .B_BITS(12),
    .TERMS(1),
    .ADDEND(1'b1),
    .OUT_BITS(31)
  ) u_multiply_i (
    .a(h),
    .b(x_i),
    .addend_sum(addend_i_sum),
    .addend_carry(addend_i_carry),
    .sum(multiply_i_sum),
    .carry(multiply_i_carry)
  );

  prx_fft_multiplier #(
    .A_BITS(16),
    .B_BITS(12),
    .TERMS(1),
    .ADDEND(1'b1),
    .OUT_BITS(31)
  ) u_multiply_q (
    .a(h),
    .b(x_q),
    .addend_sum(addend_q_sum),
    .addend_carry(addend_q_carry),
    .sum(multiply_q_sum),
    .carry(multiply_q_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[4]) begin
      acc_i_sum   <= multiply_i_sum;
      acc_i_carry <= multiply_i_carry;
      acc_q_sum   <= multiply_q_sum;
      acc_q_carry <= multiply_q_carry;
    end
  end

  // final addition in two halves, bits 12:0 only pass on their carry
  assign low_i = {1'b0, acc_i_sum[15:0]} + {1'b0, acc_i_carry[15:0]};
  assign low_q = {1'b0, acc_q_sum[15:0]} + {1'b0, acc_q_carry[15:0]};

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[5] && pipe_last[5]) begin
      high_i_sum   <= acc_i_sum[30:16];
      high_i_carry <= acc_i_carry[30:16];
      low_i_bits   <= low_i[16:13];
      high_q_sum   <= acc_q_sum[30:16];
      high_q_carry <= acc_q_carry[30:16];
      low_q_bits   <= low_q[16:13];
    end
  end

  assign result_i = {high_i_sum + high_i_carry + {14'd0, low_i_bits[3]}, low_i_bits[2:0]};
  assign result_q = {high_q_sum + high_q_carry + {14'd0, low_q_bits[3]}, low_q_bits[2:0]};

  // saturate and hand to buffer A
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end else if (value[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  assign y_i = saturate(result_i);
  assign y_q = saturate(result_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else begin
      out_valid <= pipe_valid[6] & pipe_last[6];
      out_final <= pipe_valid[6] & pipe_last[6] & (pipe_branch[6] == 5'd31);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[6] && pipe_last[6]) begin
      out_address <= {tag[0], pipe_branch[6][0], pipe_branch[6][1], pipe_branch[6][2], pipe_branch[6][3], pipe_branch[6][4]};
      out_data    <= {y_i, y_q};
    end
  end

endmodule
