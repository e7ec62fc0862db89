`timescale 1ns/1ps
// Ring controller and monitor. Every clk_ring edge either shifts or
// updates, so a driver process runs on every falling edge from a queue of
// steps, and the monitor rebuilds each captured status from ring_dout.
module prx_tb_ring (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_dout,
  output logic ring_din,
  output logic ring_update
);

  localparam int SHIFT = 0;
  localparam int UPDATE = 1;
  localparam int POLL = 2;

  localparam int REVISION = 1;

  // settings carried by every update
  logic [23:0]  threshold;
  logic [15:0]  unique_word;
  logic [31:0]  channel_enable;
  logic [3:0]   dc_shift;

  // steps for the coming edges
  int           step_kind [$];
  bit           step_din [$];
  int           poll_limit;
  int           poll_count;
  int           polls;
  bit           poll_timeout;
  bit           shifted [$];
  logic [151:0] shifted_out;

  // monitor
  int           edges_since_reset;
  bit           capturing;
  bit           capture_read_only;
  int           capture_bits;
  logic [151:0] capture;
  logic [151:0] status;
  bit           status_read_only;
  int           statuses;
  event         status_done;
  int           updates;
  bit           overrun_expected;
  bit           overrun_seen;
  bit           check_writes;
  int           errors;

  initial begin
    ring_din = 1'b0;
    ring_update = 1'b0;
    threshold = '0;
    unique_word = '0;
    channel_enable = '0;
    dc_shift = '0;
    poll_limit = 400;
    poll_count = 0;
    polls = 0;
    poll_timeout = 1'b0;
    shifted_out = '0;
    edges_since_reset = 0;
    capturing = 1'b0;
    capture_read_only = 1'b0;
    capture_bits = 0;
    capture = '0;
    status = '0;
    status_read_only = 1'b0;
    statuses = 0;
    updates = 0;
    overrun_expected = 1'b0;
    overrun_seen = 1'b0;
    check_writes = 1'b1;
    errors = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t ring: %s", $realtime, text);
  endtask

  // segment word from fields
  function automatic logic [151:0] make_word(input bit read_only, input bit cmd_valid,
                                             input bit target, input int address,
                                             input logic [63:0] data);
    logic [151:0] word;
    word = '0;
    word[0] = read_only;
    word[1] = cmd_valid;
    word[2] = target;
    word[10:3] = address[7:0];
    word[74:11] = data;
    word[98:75] = threshold;
    word[114:99] = unique_word;
    word[146:115] = channel_enable;
    word[150:147] = dc_shift;
    return word;
  endfunction

  // A read-only word carries random fields, so that a poll that did
  // overwrite the holding registers would show in the results.
  function automatic logic [151:0] read_only_word();
    logic [151:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom};
    word[151] = 1'b0;
    word[0] = 1'b1;
    return word;
  endfunction

  // status fields
  function automatic bit dsp_pending(input logic [151:0] s);
    return s[0];
  endfunction
  function automatic bit adc_pending(input logic [151:0] s);
    return s[1];
  endfunction
  function automatic bit overrun(input logic [151:0] s);
    return s[2];
  endfunction
  function automatic int update_count(input logic [151:0] s);
    return int'(s[10:3]);
  endfunction
  function automatic int applied_count(input logic [151:0] s);
    return int'(s[18:11]);
  endfunction
  function automatic int event_drops(input logic [151:0] s);
    return int'(s[34:19]);
  endfunction
  function automatic int frame_cycles(input logic [151:0] s);
    return int'(s[43:35]);
  endfunction
  function automatic bit adc_stopped(input logic [151:0] s);
    return s[44];
  endfunction
  function automatic int frames_committed(input logic [151:0] s);
    return int'(s[60:45]);
  endfunction
  function automatic int frames_dropped(input logic [151:0] s);
    return int'(s[76:61]);
  endfunction
  function automatic int revision(input logic [151:0] s);
    return int'(s[80:77]);
  endfunction

  // checks that hold for every captured status
  task automatic check_status(input logic [151:0] s, input bit read_only);
    if (revision(s) != REVISION)
      fail($sformatf("revision %0d, %0d expected", revision(s), REVISION));
    if (s[151:81] != '0)
      fail($sformatf("status bits 151:81 not zero: %h", s[151:81]));
    if (update_count(s) != (updates & 255))
      fail($sformatf("update_count %0d, %0d updates sent", update_count(s), updates & 255));
    if (!dsp_pending(s) && applied_count(s) != (updates & 255))
      fail($sformatf("applied_count %0d with dsp_pending low, update_count %0d",
                     applied_count(s), updates & 255));
    if (!read_only && !dsp_pending(s))
      fail("dsp_pending low in the status captured by a write update");
    if (overrun(s)) begin
      if (!overrun_expected)
        fail("overrun set with no update sent while dsp_pending was high");
      overrun_seen = 1'b1;
      overrun_expected = 1'b0;
    end
  endtask

  // Monitor. An update edge is read-only when ring_dout, which shows bit 0
  // of the segment, was high before it.
  bit last_dout;

  always @(negedge rst_ring_n) begin
    updates = 0;
    capturing = 1'b0;
    overrun_expected = 1'b0;
    edges_since_reset = 0;
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      edges_since_reset = 0;
      capturing = 1'b0;
    end else begin
      if (edges_since_reset < 1000)
        edges_since_reset++;
      if (edges_since_reset < 3) begin
        capturing = 1'b0;
      end else if (ring_update) begin
        capture_read_only = last_dout;
        if (!last_dout)
          updates++;
        capturing = 1'b1;
        capture_bits = 0;
      end else if (capturing) begin
        capture_bits++;
      end
    end
  end

  // driver and status bits, on the falling edge
  always @(negedge clk_ring) begin
    bit dout;
    bit driven;
    dout = ring_dout;
    last_dout = dout;
    if (capturing && capture_bits < 152) begin
      capture[capture_bits] = dout;
      if (capture_bits == 151) begin
        capturing = 1'b0;
        status = capture;
        status_read_only = capture_read_only;
        statuses++;
        if (capture_read_only || check_writes)
          check_status(capture, capture_read_only);
        -> status_done;
      end
    end
    driven = 1'b0;
    if (step_kind.size() > 0 && step_kind[0] == POLL) begin
      // dout is dsp_pending of the last capture
      if (dout && poll_count < poll_limit) begin
        ring_din = 1'b0;
        ring_update = 1'b1;
        poll_count++;
        polls++;
        driven = 1'b1;
      end else begin
        if (dout)
          poll_timeout = 1'b1;
        void'(step_kind.pop_front());
        void'(step_din.pop_front());
      end
    end
    if (!driven) begin
      if (step_kind.size() > 0) begin
        if (step_kind[0] == SHIFT)
          shifted.push_back(dout);
        ring_din = step_din.pop_front();
        ring_update = (step_kind.pop_front() == UPDATE);
      end else begin
        ring_din = 1'b0;
        ring_update = 1'b0;
      end
    end
  end

  task automatic wait_steps();
    while (step_kind.size() > 0)
      @(negedge clk_ring);
  endtask

  // 152 shifts, bit 0 first; what leaves ring_dout is kept
  task automatic shift_word(input logic [151:0] word);
    shifted.delete();
    for (int i = 0; i < 152; i++) begin
      step_kind.push_back(SHIFT);
      step_din.push_back(word[i]);
    end
    wait_steps();
    for (int i = 0; i < 152; i++)
      shifted_out[i] = shifted[i];
  endtask

  task automatic queue_word(input logic [151:0] word);
    for (int i = 0; i < 152; i++) begin
      step_kind.push_back(SHIFT);
      step_din.push_back(word[i]);
    end
  endtask

  // a word and its update
  task automatic send_no_wait(input bit cmd_valid, input bit target, input int address,
                              input logic [63:0] data);
    queue_word(make_word(1'b0, cmd_valid, target, address, data));
    step_kind.push_back(UPDATE);
    step_din.push_back(1'b0);
    wait_steps();
  endtask

  // Loading sequence. The status captured by a write has dsp_pending in
  // bit 0, which makes an update on the next edge read-only, so the
  // controller polls with back-to-back updates until ring_dout falls.
  task automatic send(input bit cmd_valid, input bit target, input int address,
                      input logic [63:0] data);
    queue_word(make_word(1'b0, cmd_valid, target, address, data));
    step_kind.push_back(UPDATE);
    step_din.push_back(1'b0);
    step_kind.push_back(POLL);
    step_din.push_back(1'b0);
    poll_timeout = 1'b0;
    poll_count = 0;
    wait_steps();
    if (poll_timeout)
      fail($sformatf("dsp_pending still high after %0d polls", poll_limit));
  endtask

  task automatic send_settings();
    send(1'b0, 1'b0, 0, '0);
  endtask

  // Settings update of 81 shifts. It needs bits 151:81 of the segment at
  // zero, as an update capture or zero shifts leave them, and moves those
  // zeros into read_only and cmd_valid while the settings fields come in.
  // The revision in bits 80:77 must leave too, or its bit 0 would land in
  // read_only.
  task automatic send_settings_short();
    logic [151:0] word;
    word = make_word(1'b0, 1'b0, 1'b0, 0, '0);
    for (int i = 71; i < 152; i++) begin
      step_kind.push_back(SHIFT);
      step_din.push_back(word[i]);
    end
    step_kind.push_back(UPDATE);
    step_din.push_back(1'b0);
    wait_steps();
  endtask

  // read-only update, then the status shifted out
  task automatic read_status(output logic [151:0] s);
    int count;
    queue_word(read_only_word());
    step_kind.push_back(UPDATE);
    step_din.push_back(1'b0);
    count = statuses;
    queue_word(read_only_word());
    wait_steps();
    if (statuses == count)
      fail("no status shifted out after a read-only update");
    s = status;
  endtask

endmodule
