`timescale 1ns/1ps
// Bit-exact model of the dsp side, from committed frames to expected records.
module prx_tb_model;

  typedef struct packed {
    logic        optional;
    logic        forbidden;
    logic [31:0] frame;
    logic [63:0] raised;
    logic [62:0] record;
  } expect_t;

  // expected records, one queue per channel
  expect_t expected [32][$];
  int      records_raised;
  int      channel_raised [32];

  // memories and settings as the dsp side holds them
  logic [15:0] coef [256];
  logic [63:0] state_word [64];
  bit          reload [32];
  logic [23:0] threshold;
  logic [15:0] unique_word;
  logic [31:0] channel_enable;

  // frame sequence
  bit          started;
  logic [33:0] last_index;
  int          history;
  int          frames;
  int          serial;
  bit          optional_mode;
  longint      commit_cycle;

  // one frame in and the values between the stages
  logic [23:0] frame_in [32];
  longint      delay_i [8][32];
  longint      delay_q [8][32];
  longint      fir_i [32];
  longint      fir_q [32];
  longint      fft_i [32];
  longint      fft_q [32];
  longint      rot_i [32];
  longint      rot_q [32];
  longint      corr_s [32];

  // correlator history by committed frame, 64 deep
  longint      z_i [32][64];
  longint      z_q [32][64];
  longint      m_hist [32][64];
  longint      a_hist [32][64];

  // pending peaks
  bit          pend_valid [32];
  longint      pend_s [32];
  int          pend_age [32];
  logic [33:0] pend_index [32];

  // constant tables
  longint      twiddle_r [16];
  longint      twiddle_i [16];
  longint      nco_cos [256];
  longint      nco_sin [256];

  localparam real PI = 3.14159265358979323846;

  function automatic longint round_real(input real x);
    if (x >= 0.0)
      return longint'($rtoi(x + 0.5));
    return -longint'($rtoi(-x + 0.5));
  endfunction

  function automatic longint sat(input longint x, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (x > top)
      return top;
    if (x < -top - 1)
      return -top - 1;
    return x;
  endfunction

  function automatic longint sext(input logic [63:0] x, input int bits);
    logic [63:0] v;
    v = x << (64 - bits);
    return $signed(v) >>> (64 - bits);
  endfunction

  function automatic int bitrev5(input int b);
    return {b[0], b[1], b[2], b[3], b[4]};
  endfunction

  initial begin
    for (int e = 0; e < 16; e++) begin
      twiddle_r[e] = round_real(32767.0 * $cos(2.0 * PI * e / 32.0));
      twiddle_i[e] = -round_real(32767.0 * $sin(2.0 * PI * e / 32.0));
    end
    for (int p = 0; p < 256; p++) begin
      nco_cos[p] = round_real(2047.0 * $cos(2.0 * PI * p / 256.0));
      nco_sin[p] = round_real(2047.0 * $sin(2.0 * PI * p / 256.0));
    end
    threshold = '0;
    unique_word = '0;
    channel_enable = '0;
    optional_mode = 1'b0;
    commit_cycle = 0;
    records_raised = 0;
    serial = 0;
    for (int k = 0; k < 32; k++) begin
      expected[k].delete();
      channel_raised[k] = 0;
    end
    reset_dsp();
  end

  // dsp reset: memories swept, history and pending peaks cleared
  task automatic reset_dsp();
    for (int a = 0; a < 256; a++)
      coef[a] = '0;
    for (int a = 0; a < 64; a++)
      state_word[a] = '0;
    for (int k = 0; k < 32; k++) begin
      reload[k] = 1'b0;
      pend_valid[k] = 1'b0;
      pend_s[k] = 0;
      pend_age[k] = 0;
      pend_index[k] = '0;
      for (int n = 0; n < 64; n++) begin
        z_i[k][n] = 0;
        z_q[k][n] = 0;
        m_hist[k][n] = 0;
        a_hist[k][n] = 0;
      end
    end
    for (int t = 0; t < 8; t++)
      for (int b = 0; b < 32; b++) begin
        delay_i[t][b] = 0;
        delay_q[t][b] = 0;
      end
    started = 1'b0;
    last_index = '0;
    history = 0;
    frames = 0;
  endtask

  task automatic write_command(input bit target, input int address, input logic [63:0] data);
    if (!target) begin
      coef[address[7:0]] = data[15:0];
    end else begin
      state_word[address[5:0]] = data;
      if (address[5])
        reload[address[4:0]] = 1'b1;
    end
  endtask

  task automatic set_settings(input logic [23:0] new_threshold, input logic [15:0] new_word,
                              input logic [31:0] new_enable);
    threshold = new_threshold;
    unique_word = new_word;
    channel_enable = new_enable;
  endtask

  // records of frames from the given serial on may be lost
  task automatic mark_optional(input int since_serial);
    for (int k = 0; k < 32; k++)
      foreach (expected[k][i])
        if (int'(expected[k][i].frame) >= since_serial)
          expected[k][i].optional = 1'b1;
  endtask

  // records still waiting are lost and must never arrive
  task automatic mark_forbidden();
    for (int k = 0; k < 32; k++)
      foreach (expected[k][i]) begin
        expected[k][i].optional = 1'b1;
        expected[k][i].forbidden = 1'b1;
      end
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int k = 0; k < 32; k++)
      foreach (expected[k][i])
        if (!expected[k][i].optional)
          count++;
    return count;
  endfunction

  task automatic raise(input int k, input logic [33:0] index, input longint s);
    expect_t entry;
    entry.optional = optional_mode;
    entry.forbidden = 1'b0;
    entry.frame = serial;
    entry.raised = commit_cycle;
    entry.record = {k[4:0], index, s[23:0]};
    expected[k].push_back(entry);
    records_raised++;
    channel_raised[k]++;
  endtask

  // polyphase FIR, taps older than the history read as zero
  task automatic run_fir();
    for (int t = 7; t > 0; t--)
      for (int b = 0; b < 32; b++) begin
        delay_i[t][b] = delay_i[t-1][b];
        delay_q[t][b] = delay_q[t-1][b];
      end
    for (int b = 0; b < 32; b++) begin
      longint acc_i;
      longint acc_q;
      delay_i[0][b] = sext(64'(frame_in[b][23:12]), 12);
      delay_q[0][b] = sext(64'(frame_in[b][11:0]), 12);
      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < 8; t++)
        if (t <= history) begin
          longint h;
          h = sext(64'(coef[b * 8 + t]), 16);
          acc_i += h * delay_i[t][b];
          acc_q += h * delay_q[t][b];
        end
      fir_i[b] = sat(acc_i >>> 13, 16);
      fir_q[b] = sat(acc_q >>> 13, 16);
    end
  endtask

  // radix-2 DIT FFT with a halving at each stage
  task automatic run_fft();
    longint re [32];
    longint im [32];
    for (int b = 0; b < 32; b++) begin
      re[bitrev5(b)] = fir_i[b];
      im[bitrev5(b)] = fir_q[b];
    end
    for (int s = 0; s < 5; s++) begin
      int half;
      half = 1 << s;
      for (int g = 0; g < 32; g += 2 * half)
        for (int o = 0; o < half; o++) begin
          int i;
          int j;
          int e;
          longint tr;
          longint ti;
          longint ar;
          longint ai;
          i = g + o;
          j = i + half;
          e = o * (16 >> s);
          tr = (re[j] * twiddle_r[e] - im[j] * twiddle_i[e]) >>> 15;
          ti = (re[j] * twiddle_i[e] + im[j] * twiddle_r[e]) >>> 15;
          ar = re[i];
          ai = im[i];
          re[i] = sat((ar + tr) >>> 1, 16);
          im[i] = sat((ai + ti) >>> 1, 16);
          re[j] = sat((ar - tr) >>> 1, 16);
          im[j] = sat((ai - ti) >>> 1, 16);
        end
    end
    for (int k = 0; k < 32; k++) begin
      fft_i[k] = re[k];
      fft_q[k] = im[k];
    end
  endtask

  // chirp NCO and complex multiply per channel
  task automatic run_derotator();
    for (int k = 0; k < 32; k++) begin
      logic [31:0] ph;
      logic [31:0] fr;
      longint c;
      longint s;
      if (reload[k]) begin
        state_word[k] = {32'h0, state_word[32 + k][31:0]};
        reload[k] = 1'b0;
      end
      ph = state_word[k][63:32];
      fr = state_word[k][31:0];
      c = nco_cos[ph[31:24]];
      s = nco_sin[ph[31:24]];
      rot_i[k] = sat((fft_i[k] * c + fft_q[k] * s) >>> 13, 12);
      rot_q[k] = sat((fft_q[k] * c - fft_i[k] * s) >>> 13, 12);
      ph = ph + fr;
      fr = fr + state_word[32 + k][63:32];
      state_word[k] = {ph, fr};
    end
  endtask

  // correlation, sums and the peak rule for one frame of channel samples
  task automatic run_correlator(input logic [33:0] index, input int v);
    int pos;
    pos = frames % 64;
    for (int k = 0; k < 32; k++) begin
      longint ci;
      longint cq;
      longint m;
      longint a;
      longint s;
      bit candidate;
      z_i[k][pos] = rot_i[k];
      z_q[k][pos] = rot_q[k];
      ci = 0;
      cq = 0;
      for (int i = 0; i < 16; i++)
        if (15 - i <= v) begin
          int at;
          at = (pos + 64 - (15 - i)) % 64;
          if (unique_word[i]) begin
            ci += z_i[k][at];
            cq += z_q[k][at];
          end else begin
            ci -= z_i[k][at];
            cq -= z_q[k][at];
          end
        end
      m = (ci * ci + cq * cq) >>> 13;
      a = m + ((v >= 16) ? m_hist[k][(pos + 48) % 64] : 0);
      s = a + ((v >= 32) ? a_hist[k][(pos + 32) % 64] : 0);
      m_hist[k][pos] = m;
      a_hist[k][pos] = a;
      corr_s[k] = s;

      if (v == 0 && pend_valid[k]) begin
        raise(k, pend_index[k], pend_s[k]);
        pend_valid[k] = 1'b0;
      end
      candidate = (v >= 64) && channel_enable[k] && (s > longint'(threshold));
      if (candidate && (!pend_valid[k] || s > pend_s[k])) begin
        pend_valid[k] = 1'b1;
        pend_s[k] = s;
        pend_age[k] = 0;
        pend_index[k] = index;
      end else if (pend_valid[k]) begin
        pend_age[k]++;
        if (pend_age[k] == 63) begin
          raise(k, pend_index[k], pend_s[k]);
          pend_valid[k] = 1'b0;
        end
      end
    end
  endtask

  // one committed frame through the whole path; frame_in holds its samples
  task automatic commit(input logic [33:0] index);
    bit restart;
    restart = !started || (index != last_index + 34'd1);
    history = restart ? 0 : ((history < 64) ? history + 1 : 64);
    started = 1'b1;
    last_index = index;
    run_fir();
    run_fft();
    run_derotator();
    run_correlator(index, history);
    frames++;
    serial++;
  endtask

  // correlator alone, for the unit vectors
  task automatic commit_channels(input logic [33:0] index, input int v);
    for (int k = 0; k < 32; k++) begin
      rot_i[k] = sext(64'(frame_in[k][23:12]), 12);
      rot_q[k] = sext(64'(frame_in[k][11:0]), 12);
    end
    history = v;
    last_index = index;
    started = 1'b1;
    run_correlator(index, v);
    frames++;
    serial++;
  endtask

endmodule
