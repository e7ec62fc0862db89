`timescale 1ns/1ps
// ADC source with the bench's view of capture: sample index, DC removal and
// the frames that the dsp side is expected to commit.
module prx_tb_adc (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  output logic [23:0] adc_data,
  output logic        adc_valid
);

  localparam int CASE_WORDS = 16384;
  localparam real PI = 3.14159265358979323846;

  // stream control
  bit          streaming;
  int          gap_percent;
  bit          hold_at_frame;
  bit          holding;
  longint      stream_end;

  // case data
  bit          use_case;
  logic [23:0] case_samples [CASE_WORDS];

  // synthetic bursts on channel centre frequencies, plus noise
  int          burst_count;
  int          burst_channel [64];
  longint      burst_start [64];
  int          burst_amplitude [64];
  logic [15:0] burst_word;
  int          noise;
  real         tone_cos [32];
  real         tone_sin [32];

  // capture as the bench expects it
  longint      next_index;
  int          edges_since_reset;
  bit          accepting;
  bit          resume_pending;
  int          resume_count;
  logic [3:0]  dc_shift;
  longint      dc_acc_i;
  longint      dc_acc_q;
  longint      samples_counted;

  // frame ledger
  bit          frame_open;
  logic [33:0] frame_index;
  logic [23:0] frame_buffer [32];
  int          frames_complete;
  int          expected_drops;
  logic [33:0] done_index [$];
  logic [767:0] done_samples [$];
  event        frame_done;
  event        input_cleared;

  initial begin
    adc_data = '0;
    adc_valid = 1'b0;
    streaming = 1'b0;
    gap_percent = 0;
    hold_at_frame = 1'b0;
    holding = 1'b0;
    stream_end = 64'h7fff_ffff_ffff_ffff;
    use_case = 1'b0;
    for (int i = 0; i < CASE_WORDS; i++)
      case_samples[i] = '0;
    burst_count = 0;
    burst_word = 16'h1dda;
    noise = 0;
    for (int b = 0; b < 32; b++) begin
      tone_cos[b] = $cos(2.0 * PI * b / 32.0);
      tone_sin[b] = $sin(2.0 * PI * b / 32.0);
    end
    for (int j = 0; j < 64; j++) begin
      burst_channel[j] = 0;
      burst_start[j] = 0;
      burst_amplitude[j] = 0;
    end
    next_index = 0;
    edges_since_reset = 0;
    accepting = 1'b1;
    resume_pending = 1'b0;
    resume_count = 0;
    dc_shift = '0;
    dc_acc_i = 0;
    dc_acc_q = 0;
    samples_counted = 0;
    frame_open = 1'b0;
    frame_index = '0;
    for (int b = 0; b < 32; b++)
      frame_buffer[b] = '0;
    frames_complete = 0;
    expected_drops = 0;
  end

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

  // DC removal of one component
  function automatic longint dc_out(input longint x, input longint acc);
    return sat(x - (acc >>> 16), 12);
  endfunction

  function automatic longint dc_next(input longint acc, input longint y, input int k);
    if (k == 0)
      return 0;
    return sext(64'(acc + ((y <<< 16) >>> k)), 29);
  endfunction

  function automatic longint noise_at(input longint index, input int salt);
    logic [63:0] h;
    if (noise == 0)
      return 0;
    h = 64'(index) * 64'h9e37_79b9_7f4a_7c15 + 64'(salt) * 64'hbf58_476d_1ce4_e5b9;
    h = h ^ (h >> 31);
    h = h * 64'h94d0_49bb_1331_11eb;
    h = h ^ (h >> 29);
    return longint'(h % 64'(2 * noise + 1)) - noise;
  endfunction

  function automatic logic [23:0] sample_at(input longint index);
    longint frame;
    int     branch;
    real    re;
    real    im;
    if (use_case)
      return (index < CASE_WORDS) ? case_samples[index] : 24'h0;
    frame = index >>> 5;
    branch = int'(index & 31);
    re = real'(noise_at(index, 1));
    im = real'(noise_at(index, 2));
    for (int j = 0; j < burst_count; j++) begin
      longint chip;
      int     turn;
      real    sign;
      chip = frame - burst_start[j];
      if (chip >= 0 && chip < 64) begin
        sign = burst_word[chip % 16] ? 1.0 : -1.0;
        if (burst_channel[j] == 32) begin
          // an impulse on branch 0 reaches every channel at once
          if (branch == 0)
            re += sign * burst_amplitude[j];
        end else begin
          turn = (burst_channel[j] * branch) % 32;
          re += sign * burst_amplitude[j] * tone_cos[turn];
          im += sign * burst_amplitude[j] * tone_sin[turn];
        end
      end
    end
    return {12'(sat(longint'($rtoi(re)), 12)), 12'(sat(longint'($rtoi(im)), 12))};
  endfunction

  task automatic add_burst(input int channel, input longint start, input int amplitude);
    burst_channel[burst_count] = channel;
    burst_start[burst_count] = start;
    burst_amplitude[burst_count] = amplitude;
    burst_count++;
  endtask

  // the partial frame is lost, and no frame starts until resume
  task automatic spoil();
    accepting = 1'b0;
    resume_pending = 1'b0;
    if (frame_open)
      expected_drops++;
    frame_open = 1'b0;
  endtask

  // accepting again after the given number of counted samples
  task automatic resume(input int samples);
    resume_pending = 1'b1;
    resume_count = samples;
  endtask

  // rst_adc_n clears the index and the DC estimates; the dsp side drops
  // its partial frame
  always @(negedge rst_adc_n) begin
    edges_since_reset = 0;
    next_index = 0;
    dc_acc_i = 0;
    dc_acc_q = 0;
    if (frame_open) begin
      expected_drops++;
      -> input_cleared;
    end
    frame_open = 1'b0;
  end

  // capture edge
  always @(posedge clk_adc) begin
    bit counted;
    counted = 1'b0;
    if (rst_adc_n) begin
      if (edges_since_reset < 1000)
        edges_since_reset++;
      counted = adc_valid && edges_since_reset >= 3;
    end
    if (counted)
      count_sample(adc_data);
  end

  task automatic count_sample(input logic [23:0] raw);
    longint      index;
    longint      y_i;
    longint      y_q;
    logic [23:0] clean;
    index = next_index;
    next_index++;
    samples_counted++;
    y_i = dc_out(sext(64'(raw[23:12]), 12), dc_acc_i);
    y_q = dc_out(sext(64'(raw[11:0]), 12), dc_acc_q);
    dc_acc_i = dc_next(dc_acc_i, y_i, int'(dc_shift));
    dc_acc_q = dc_next(dc_acc_q, y_q, int'(dc_shift));
    clean = {12'(y_i), 12'(y_q)};
    if (resume_pending) begin
      if (resume_count == 0) begin
        accepting = 1'b1;
        resume_pending = 1'b0;
      end else begin
        resume_count--;
      end
    end
    if (accepting) begin
      if (index[4:0] == 5'd0) begin
        frame_open = 1'b1;
        frame_index = index[38:5];
      end
      if (frame_open) begin
        frame_buffer[index[4:0]] = clean;
        if (index[4:0] == 5'd31) begin
          logic [767:0] packed_frame;
          for (int b = 0; b < 32; b++)
            packed_frame[b * 24 +: 24] = frame_buffer[b];
          done_index.push_back(frame_index);
          done_samples.push_back(packed_frame);
          frame_open = 1'b0;
          frames_complete++;
          -> frame_done;
        end
      end
    end
  endtask

  // drive on the falling edge
  always @(negedge clk_adc) begin
    bit send;
    send = streaming && next_index < stream_end;
    if (send && hold_at_frame && next_index[4:0] == 5'd0) begin
      holding = 1'b1;
      send = 1'b0;
    end
    if (!hold_at_frame)
      holding = 1'b0;
    if (send && gap_percent > 0 && ($urandom % 100) < gap_percent)
      send = 1'b0;
    adc_valid = send;
    adc_data = send ? sample_at(next_index) : 24'(next_index * 24'h3b5d3);
  end

endmodule
