`timescale 1ns/1ps
// Top-level testbench of porthole_rx; +test=NAME selects the run.
module porthole_rx_tb;

  localparam realtime ADC_PERIOD = 62.5;
  localparam realtime SYS_PERIOD = 20.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RING_FAST = 25.0;

  // ports of the block
  logic        clk_dsp;
  logic        rst_dsp_n;
  logic        clk_adc;
  logic        rst_adc_n;
  logic        clk_sys;
  logic        rst_sys_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic [23:0] adc_data;
  logic        adc_valid;
  logic        idle_req;
  logic        idle_ack;
  logic [63:0] evt_tdata;
  logic        evt_tvalid;
  logic        evt_tready;
  logic        ring_din;
  logic        ring_update;
  logic        ring_dout;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  prx_tb_clock u_clk_dsp (.clk(clk_dsp));
  prx_tb_clock u_clk_adc (.clk(clk_adc));
  prx_tb_clock u_clk_sys (.clk(clk_sys));
  prx_tb_clock u_clk_ring (.clk(clk_ring));

  prx_tb_adc u_adc (
    .clk_adc   (clk_adc),
    .rst_adc_n (rst_adc_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid)
  );

  prx_tb_sink u_sink (
    .clk_sys    (clk_sys),
    .rst_sys_n  (rst_sys_n),
    .evt_tdata  (evt_tdata),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready)
  );

  prx_tb_ring u_ring (
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .ring_dout   (ring_dout),
    .ring_din    (ring_din),
    .ring_update (ring_update)
  );

  prx_tb_model u_model ();

  porthole_rx dut (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .clk_adc     (clk_adc),
    .rst_adc_n   (rst_adc_n),
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .idle_req    (idle_req),
    .idle_ack    (idle_ack),
    .evt_tdata   (evt_tdata),
    .evt_tvalid  (evt_tvalid),
    .evt_tready  (evt_tready),
    .ring_din    (ring_din),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // bench state
  string       test_name;
  real         dsp_period;
  int          seed;
  realtime     watchdog_ns;
  int          errors;
  bit          armed;
  longint      dsp_cycles;
  longint      last_commit_cycle;
  int          drops_base;
  int          event_drops_expected;
  bit          drops_allowed;
  int          records_dropped;
  logic [63:0] record_log [$];
  bit          finishing;
  bit          verbose;

  // case files
  logic [32:0] file_words [16384];
  logic [64:0] file_longs [512];
  logic [63:0] case_events [$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %0t %s: %s", $realtime, test_name, text);
  endtask

  function automatic int urand(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real urand_real(input real low, input real high);
    return low + (high - low) * real'($urandom % 1000000) / 1000000.0;
  endfunction

  //--------------------------------------------------------------------------
  // port monitors
  //--------------------------------------------------------------------------

  int idle_high;
  bit idle_req_sampled;
  bit idle_ack_last;
  int dsp_edges_since_reset;

  initial begin
    idle_high = 0;
    idle_req_sampled = 1'b0;
    idle_ack_last = 1'b0;
    dsp_edges_since_reset = 0;
  end

  always @(posedge clk_dsp) begin
    dsp_cycles++;
    idle_req_sampled = idle_req;
    idle_high = idle_req ? idle_high + 1 : 0;
    if (!rst_dsp_n)
      dsp_edges_since_reset = 0;
    else if (dsp_edges_since_reset < 1000)
      dsp_edges_since_reset++;
  end

  // idle_ack only after 32 cycles of idle_req, and low one cycle after it falls
  always @(negedge clk_dsp) begin
    if (armed && idle_ack) begin
      if (!rst_dsp_n || dsp_edges_since_reset < 2)
        fail("idle_ack high while the dsp side is in reset");
      else if (!idle_req_sampled)
        fail("idle_ack still high one cycle after idle_req fell");
      else if (!idle_ack_last && idle_high < 32)
        fail($sformatf("idle_ack after %0d cycles of idle_req", idle_high));
    end
    idle_ack_last = idle_ack;
  end

  always @(negedge rst_dsp_n) begin
    #0.2;
    if (armed && idle_ack)
      fail("idle_ack high 0.2 ns after rst_dsp_n asserted");
  end

  // AXI4-Stream: a record offered stays, unchanged, until it is taken
  assert property (@(posedge clk_sys) disable iff (!rst_sys_n || !armed)
                   evt_tvalid && !evt_tready |=> evt_tvalid && $stable(evt_tdata))
    else $error("evt_tvalid or evt_tdata changed while evt_tready was low");

  assert property (@(posedge clk_dsp) disable iff (!rst_dsp_n || !armed)
                   idle_ack |-> $past(idle_req))
    else $error("idle_ack high without idle_req");

  //--------------------------------------------------------------------------
  // frames into the model, records against it
  //--------------------------------------------------------------------------

  always begin
    @(u_adc.frame_done);
    while (u_adc.done_index.size() > 0) begin
      logic [33:0]  index;
      logic [767:0] samples;
      index = u_adc.done_index.pop_front();
      samples = u_adc.done_samples.pop_front();
      for (int b = 0; b < 32; b++)
        u_model.frame_in[b] = samples[b * 24 +: 24];
      u_model.commit_cycle = dsp_cycles;
      u_model.commit(index);
      last_commit_cycle = dsp_cycles;
      if (verbose)
        $display("%0t frame %0d committed, history %0d", $realtime, index, u_model.history);
    end
  end

  always begin
    @(u_sink.record_in);
    take_records();
  end

  task automatic take_records();
    while (u_sink.received.size() > 0) begin
      logic [63:0] record;
      record = u_sink.received.pop_front();
      void'(u_sink.received_time.pop_front());
      check_record(record);
    end
  endtask

  // a record as it leaves the port, from the model's form without the drop flag
  function automatic logic [63:0] port_record(input logic [62:0] body);
    return {body[62:58], 1'b0, body[57:0]};
  endfunction

  // Records of one channel arrive in order; optional ones may be missing.
  task automatic check_record(input logic [63:0] record);
    int          channel;
    int          found;
    logic [62:0] body;
    record_log.push_back(record);
    if (verbose)
      $display("%0t record %h", $realtime, record);
    channel = int'(record[63:59]);
    body = {record[63:59], record[57:0]};
    found = -1;
    foreach (u_model.expected[channel][i])
      if (found < 0 && u_model.expected[channel][i].record == body)
        found = i;
    if (found < 0) begin
      if (u_model.expected[channel].size() > 0)
        fail($sformatf("unexpected record %h; next expected in channel %0d: %h", record, channel,
                       port_record(u_model.expected[channel][0].record)));
      else
        fail($sformatf("unexpected record %h; none expected in channel %0d", record, channel));
      return;
    end
    if (u_model.expected[channel][found].forbidden)
      fail($sformatf("record %h arrived although a reset should have discarded it", record));
    judge_drop_flag(record, longint'(u_model.expected[channel][found].raised));
    for (int i = 0; i < found; i++)
      if (!u_model.expected[channel][i].optional) begin
        if (drops_allowed)
          records_dropped++;
        else
          fail($sformatf("record %h missing; %h of the same channel arrived after it",
                         port_record(u_model.expected[channel][i].record), record));
      end
    repeat (found + 1)
      void'(u_model.expected[channel].pop_front());
  endtask

  //--------------------------------------------------------------------------
  // drop flag
  //--------------------------------------------------------------------------

  // A loss is a partial frame dropped or a record lost at a full event FIFO,
  // placed within a window of clk_dsp cycles. The first record written after
  // it carries the drop flag. A dsp reset clears the flag, so a loss counts
  // only for records written up to the reset cycle in cleared.
  typedef struct {
    longint first;
    longint last;
    longint cleared;
    bit     maybe;
    string  cause;
  } loss_t;

  loss_t  losses [$];
  longint write_floor;
  int     flags_judged;
  int     flags_undecided;

  // A partial frame is dropped within 40 cycles of the stimulus that ends
  // it: the stop detector needs 24 quiet cycles after the synchronized
  // clk_adc toggle, an idle request or an input FIFO clear a few.
  localparam int DROP_DELAY = 40;

  // Cycles from the commit that raises a record to its FIFO write, measured
  // at the nominal clk_dsp period: 544 to 586 for channel 0 in every run and
  // seed tried. The lanes write channel k about 18 (k / 4) + 3 (k % 4)
  // cycles after channel 0, and a frame passes up to 42 cycles faster or
  // slower with the load of the pipeline.
  localparam int WRITE_DELAY = 534;
  localparam int WRITE_SPREAD = 62;

  task automatic note_loss(input string cause, input longint first, input longint last);
    loss_t loss;
    loss.first = first;
    loss.last = last;
    loss.cleared = 64'h7fff_ffff_ffff_ffff;
    loss.maybe = 1'b0;
    loss.cause = cause;
    losses.push_back(loss);
    if (verbose)
      $display("%0t loss (%s) in cycles %0d to %0d", $realtime, cause, first, last);
  endtask

  // the partial frame is lost and the next frame restarts the history
  task automatic drop_frame(input string cause);
    if (u_adc.frame_open)
      note_loss(cause, dsp_cycles, dsp_cycles + DROP_DELAY);
    u_adc.spoil();
  endtask

  always begin
    @(u_adc.input_cleared);
    note_loss("input FIFO clear", dsp_cycles, dsp_cycles + DROP_DELAY);
  end

  // records waiting in the event FIFO are lost and may have taken the flag
  always @(negedge rst_sys_n) begin
    foreach (losses[i])
      if (losses[i].first < dsp_cycles)
        losses[i].maybe = 1'b1;
  end

  task automatic clear_losses();
    foreach (losses[i])
      if (losses[i].cleared > dsp_cycles)
        losses[i].cleared = dsp_cycles;
  endtask

  // The FIFO keeps the write order, so each record is written after the one
  // before it. A loss whose window overlaps the record's write leaves the
  // record undecided, and the flag then tells whether the loss came first.
  task automatic judge_drop_flag(input logic [63:0] record, input longint raised);
    int     channel;
    longint earliest;
    longint latest;
    bit     certain;
    bit     undecided;
    int     candidates;
    string  cause;
    channel = int'(record[63:59]);
    earliest = raised + WRITE_DELAY + 18 * (channel / 4) + 3 * (channel % 4);
    latest = earliest + WRITE_SPREAD;
    if (dsp_cycles < earliest)
      fail($sformatf("bench: record %h arrived %0d cycles after its commit, before its write window",
                     record, dsp_cycles - raised));
    if (latest > dsp_cycles)
      latest = dsp_cycles;
    if (earliest <= write_floor)
      earliest = write_floor + 1;
    write_floor = earliest;
    if (verbose)
      $display("%0t record %h written in cycles %0d to %0d", $realtime, record, earliest, latest);

    certain = 1'b0;
    undecided = 1'b0;
    candidates = 0;
    cause = "";
    foreach (losses[i]) begin
      if (earliest > losses[i].cleared || losses[i].first >= latest)
        continue;
      candidates++;
      if (losses[i].last < earliest && latest <= losses[i].cleared) begin
        if (losses[i].maybe) begin
          undecided = 1'b1;
        end else begin
          certain = 1'b1;
          cause = losses[i].cause;
        end
      end else begin
        undecided = 1'b1;
      end
    end

    if (certain || !undecided) begin
      flags_judged++;
      if (record[58] != certain)
        fail(certain ? $sformatf("record %h has drop flag 0, 1 expected after the loss (%s)", record, cause)
                     : $sformatf("record %h has drop flag 1 with no loss since the record before it", record));
    end else begin
      flags_undecided++;
      if (verbose)
        $display("%0t record %h: drop flag %0d undecided", $realtime, record, record[58]);
    end

    // losses before this write are used up, overlapping ones may be
    for (int i = losses.size() - 1; i >= 0; i--) begin
      if (earliest > losses[i].cleared) begin
        losses.delete(i);
      end else if (losses[i].first < latest) begin
        if (losses[i].last < earliest && latest <= losses[i].cleared)
          losses.delete(i);
        else if (record[58] && !certain && candidates == 1)
          losses.delete(i);
        else if (record[58])
          losses[i].maybe = 1'b1;
      end
    end
  endtask

  // every required record has arrived
  task automatic check_complete(input string where);
    int missing;
    take_records();
    missing = 0;
    for (int k = 0; k < 32; k++)
      foreach (u_model.expected[k][i])
        if (!u_model.expected[k][i].optional) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("%s: expected record %h (frame serial %0d) never arrived", where,
                           port_record(u_model.expected[k][i].record),
                           u_model.expected[k][i].frame));
        end
    if (missing > 8)
      fail($sformatf("%s: %0d expected records never arrived", where, missing));
  endtask

  // wait for the records the model has raised, then a little longer
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    take_records();
    while (u_model.outstanding() > 0 && waited < limit) begin
      @(posedge clk_dsp);
      waited++;
      if (waited % 64 == 0)
        take_records();
    end
    wait_dsp(600);
    take_records();
  endtask

  //--------------------------------------------------------------------------
  // clocks, resets, waits
  //--------------------------------------------------------------------------

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge clk_adc);
  endtask

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  task automatic wait_index(input longint index);
    while (u_adc.next_index < index)
      @(posedge clk_adc);
  endtask

  // after the capture edge, with the next index in the given window of its frame
  task automatic wait_frame_position(input int low, input int high);
    forever begin
      @(posedge clk_adc);
      #1;
      if (int'(u_adc.next_index % 32) >= low && int'(u_adc.next_index % 32) <= high)
        break;
    end
  endtask

  task automatic power_up(input bit fast_ring);
    u_clk_dsp.set_period(dsp_period);
    u_clk_adc.set_period(ADC_PERIOD);
    u_clk_sys.set_period(SYS_PERIOD);
    u_clk_ring.set_period(fast_ring ? RING_FAST : RING_PERIOD);
    fork
      begin
        #(urand_real(0.0, 7.0));
        u_clk_dsp.start();
      end
      begin
        #(urand_real(0.0, 60.0));
        u_clk_adc.start();
      end
      begin
        #(urand_real(0.0, 20.0));
        u_clk_sys.start();
      end
      begin
        #(urand_real(0.0, 25.0));
        u_clk_ring.start();
      end
    join
    // The resets are asserted once every synchronizer has come up, so that
    // each reset net falls even from an all-zero start.
    #400;
    rst_dsp_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_sys_n = 1'b0;
    rst_ring_n = 1'b0;
    #450;
    armed = 1'b1;
    u_sink.armed = 1'b1;
    fork
      begin
        #(urand_real(0.0, 50.0));
        rst_dsp_n = 1'b1;
      end
      begin
        #(urand_real(0.0, 50.0));
        rst_adc_n = 1'b1;
      end
      begin
        #(urand_real(0.0, 50.0));
        rst_sys_n = 1'b1;
      end
      begin
        #(urand_real(0.0, 50.0));
        rst_ring_n = 1'b1;
      end
    join
    // coefficient and state sweeps
    wait_dsp(300);
  endtask

  // the dsp side as a reset leaves it
  task automatic model_dsp_reset();
    u_model.mark_optional(u_model.serial - 10);
    u_model.reset_dsp();
    clear_losses();
    u_adc.spoil();
    u_adc.resume(0);
    drops_base = u_adc.expected_drops;
    event_drops_expected = 0;
  endtask

  // rst_dsp_n for four cycles, released at a random phase
  task automatic pulse_dsp_reset();
    rst_dsp_n = 1'b0;
    model_dsp_reset();
    wait_dsp(4);
    #(urand_real(0.5, dsp_period - 0.5));
    rst_dsp_n = 1'b1;
  endtask

  // A pause of the sample stream at the next frame start. The last sample
  // is given four more edges to pass the capture pipeline.
  task automatic hold_stream();
    u_adc.hold_at_frame = 1'b1;
    while (!u_adc.holding)
      @(posedge clk_adc);
    wait_adc(4);
  endtask

  task automatic release_stream();
    u_adc.hold_at_frame = 1'b0;
  endtask

  // idle_req up until idle_ack; returns the cycles it took
  task automatic idle_raise();
    @(negedge clk_dsp);
    idle_req = 1'b1;
  endtask

  task automatic idle_wait_ack(output int cycles);
    cycles = 0;
    do begin
      @(negedge clk_dsp);
      cycles++;
    end while (!idle_ack && cycles < 30000);
    if (!idle_ack)
      fail("idle_ack never rose");
  endtask

  task automatic idle_enter(output int cycles);
    idle_raise();
    idle_wait_ack(cycles);
  endtask

  task automatic idle_leave();
    @(negedge clk_dsp);
    idle_req = 1'b0;
    @(negedge clk_dsp);
    @(negedge clk_dsp);
  endtask

  // clk_dsp held at a random phase for the given time
  task automatic dsp_clock_off(input realtime off);
    #(urand_real(0.0, dsp_period));
    u_clk_dsp.stop();
    #(off);
    u_clk_dsp.start();
  endtask

  //--------------------------------------------------------------------------
  // loading over the ring
  //--------------------------------------------------------------------------

  task automatic configure(input logic [23:0] threshold, input logic [15:0] word,
                           input logic [31:0] enable, input logic [3:0] shift);
    u_ring.threshold = threshold;
    u_ring.unique_word = word;
    u_ring.channel_enable = enable;
    u_ring.dc_shift = shift;
    u_model.set_settings(threshold, word, enable);
    u_adc.dc_shift = shift;
  endtask

  task automatic write_memory(input bit target, input int address, input logic [63:0] data);
    u_ring.send(1'b1, target, address, data);
    u_model.write_command(target, address, data);
  endtask

  // Tap 0 carries the gain, tap 1 a small term of alternating sign; taps
  // that are not loaded stay at zero after the sweep.
  task automatic load_filter(input int taps, input int gain);
    for (int b = 0; b < 32; b++)
      for (int t = 0; t < taps; t++)
        write_memory(1'b0, b * 8 + t, (t == 0) ? 64'(gain) : ((b % 2 == 1) ? 64'(1024) : 64'hfc00));
  endtask

  task automatic load_program(input int channel, input logic [31:0] doppler, input logic [31:0] rate);
    write_memory(1'b1, 32 + channel, {rate, doppler});
  endtask

  // read one case file; words missing from the file keep the top bit set
  task automatic read_words(input string file, input int expected_count, output int count);
    for (int i = 0; i < 16384; i++)
      file_words[i] = {1'b1, 32'h0};
    $readmemh(file, file_words);
    count = 0;
    while (count < 16384 && !file_words[count][32])
      count++;
    if (expected_count >= 0 && count != expected_count)
      fail($sformatf("%s holds %0d words, %0d expected", file, count, expected_count));
  endtask

  task automatic read_longs(input string file, input int expected_count, output int count);
    for (int i = 0; i < 512; i++)
      file_longs[i] = {1'b1, 64'h0};
    $readmemh(file, file_longs);
    count = 0;
    while (count < 512 && !file_longs[count][64])
      count++;
    if (expected_count >= 0 && count != expected_count)
      fail($sformatf("%s holds %0d words, %0d expected", file, count, expected_count));
  endtask

  // Settings, memories and stream of a case. Zero words are not sent: the
  // dsp reset sweeps both memories to zero, and a program word of zero
  // reloads its NCO to the swept state.
  task automatic load_case(input string name, input bit coefficients, output int samples);
    string path;
    int    count;
    logic [31:0] settings [4];
    path = {"tests/cases/", name, "/"};

    read_words({path, "settings.hex"}, 4, count);
    for (int i = 0; i < 4; i++)
      settings[i] = file_words[i][31:0];
    configure(settings[0][23:0], settings[1][15:0], settings[2], settings[3][3:0]);

    read_words({path, "coef.hex"}, 256, count);
    if (coefficients) begin
      for (int a = 0; a < 256; a++)
        if (file_words[a][15:0] != 16'h0)
          write_memory(1'b0, a, 64'(file_words[a][15:0]));
    end else begin
      for (int a = 0; a < 256; a++)
        if (file_words[a][15:0] != u_model.coef[a])
          fail($sformatf("case %s has other coefficients than those loaded", name));
    end

    read_longs({path, "state.hex"}, 32, count);
    for (int k = 0; k < 32; k++)
      if (coefficients ? (file_longs[k][63:0] != 64'h0) : 1'b1)
        write_memory(1'b1, 32 + k, file_longs[k][63:0]);
    u_ring.send_settings();

    read_words({path, "adc.hex"}, -1, samples);
    if (samples == 0 || samples % 32 != 0)
      fail($sformatf("%sadc.hex holds %0d samples", path, samples));
    for (int i = 0; i < samples; i++)
      u_adc.case_samples[i] = file_words[i][23:0];
    u_adc.use_case = 1'b1;

    read_words({path, "events_count.hex"}, 1, count);
    count = int'(file_words[0][31:0]);
    case_events.delete();
    if (count > 0) begin
      int lines;
      read_longs({path, "events.hex"}, count, lines);
      for (int e = 0; e < count; e++)
        case_events.push_back(file_longs[e][63:0]);
    end
  endtask

  // received records since the given log position against the case file
  task automatic compare_case_events(input string name, input int from);
    for (int e = 0; e < case_events.size(); e++) begin
      int seen;
      seen = 0;
      for (int i = from; i < record_log.size(); i++)
        if (record_log[i] == case_events[e])
          seen++;
      if (seen != 1)
        fail($sformatf("case %s: record %h received %0d times", name, case_events[e], seen));
    end
    for (int i = from; i < record_log.size(); i++) begin
      bit listed;
      listed = 1'b0;
      foreach (case_events[e])
        if (record_log[i] == case_events[e])
          listed = 1'b1;
      if (!listed)
        fail($sformatf("case %s: record %h is not in the case", name, record_log[i]));
    end
    $display("case %s: %0d records expected, %0d received", name, case_events.size(),
             record_log.size() - from);
  endtask

  // the most cycles that a unit may spend on one frame
  localparam int FRAME_CYCLES_LIMIT = 270;

  // status once the stream has stopped and the pipeline has drained
  task automatic check_counts(input string where, output logic [151:0] status);
    u_ring.read_status(status);
    $display("%0t %s: committed %0d dropped %0d event_drops %0d frame_cycles %0d adc_stopped %0d",
             $realtime, where, u_ring.frames_committed(status), u_ring.frames_dropped(status),
             u_ring.event_drops(status), u_ring.frame_cycles(status), u_ring.adc_stopped(status));
    if (u_ring.frames_committed(status) != (u_model.frames & 16'hffff))
      fail($sformatf("%s: frames_committed %0d, %0d frames committed", where,
                     u_ring.frames_committed(status), u_model.frames));
    if (u_ring.frames_dropped(status) != ((u_adc.expected_drops - drops_base) & 16'hffff))
      fail($sformatf("%s: frames_dropped %0d, %0d partial frames dropped", where,
                     u_ring.frames_dropped(status), u_adc.expected_drops - drops_base));
    if (u_ring.event_drops(status) != event_drops_expected)
      fail($sformatf("%s: event_drops %0d, %0d expected", where, u_ring.event_drops(status),
                     event_drops_expected));
    if (u_ring.dsp_pending(status))
      fail($sformatf("%s: dsp_pending high", where));
    if (u_ring.adc_pending(status))
      fail($sformatf("%s: adc_pending high", where));
    if (u_ring.adc_stopped(status))
      fail($sformatf("%s: adc_stopped high while clk_adc runs", where));
    if (u_model.frames > 0 && u_ring.frame_cycles(status) == 0)
      fail($sformatf("%s: frame_cycles zero after %0d frames", where, u_model.frames));
    if (u_ring.frame_cycles(status) > FRAME_CYCLES_LIMIT)
      fail($sformatf("%s: frame_cycles %0d, a stage may take %0d", where,
                     u_ring.frame_cycles(status), FRAME_CYCLES_LIMIT));
  endtask

  //--------------------------------------------------------------------------
  // synthetic traffic
  //--------------------------------------------------------------------------

  localparam logic [15:0] WORD = 16'h1dda;

  // tones of amplitude 400 give S of about 1250 at the peak
  task automatic synthetic_setup(input int taps, input logic [31:0] enable);
    power_up(1'b1);
    configure(24'd300, WORD, enable, 4'd0);
    load_filter(taps, 8192);
    load_program(9, 32'h0080_0000, 32'h0000_4000);
    load_program(17, 32'hff40_0000, 32'hffff_e000);
    u_ring.send_settings();
    u_adc.use_case = 1'b0;
    u_adc.burst_word = WORD;
    u_adc.noise = 6;
    u_sink.ready_percent = 100;
  endtask

  task automatic start_stream();
    u_adc.streaming = 1'b1;
  endtask

  task automatic stop_stream();
    u_adc.streaming = 1'b0;
    wait_adc(2);
  endtask

  //--------------------------------------------------------------------------
  // runs
  //--------------------------------------------------------------------------

  // case workload with every clock at its nominal period
  task automatic run_workload();
    int          samples;
    realtime     start;
    logic [151:0] status;
    power_up(1'b0);
    load_case("workload", 1'b1, samples);
    u_adc.stream_end = samples;
    start = $realtime;
    $display("FIGURE stream_start_ns %0d", longint'(start));
    start_stream();
    wait_index(samples);
    stop_stream();
    drain(20000);
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    check_counts("workload", status);
    check_complete("workload");
    compare_case_events("workload", 0);
    if (u_ring.frames_committed(status) != samples / 32)
      fail($sformatf("frames_committed %0d, the case has %0d frames",
                     u_ring.frames_committed(status), samples / 32));
    $display("FIGURE frame_cycles %0d", u_ring.frame_cycles(status));
    $display("FIGURE cycles %0d", dsp_cycles);
  endtask

  // one case streamed from index 0 and checked against its file
  task automatic stream_case(input string name, input int samples, input int from,
                             input logic [63:0] flushed [$]);
    logic [151:0] status;
    u_adc.stream_end = samples;
    start_stream();
    wait_index(samples);
    stop_stream();
    drain(20000);
    check_complete(name);
    for (int i = record_log.size() - 1; i >= from; i--)
      foreach (flushed[j])
        if (record_log[i] == flushed[j])
          record_log.delete(i);
    compare_case_events(name, from);
    check_counts(name, status);
  endtask

  // an adc reset between cases restarts every channel, and writing the
  // program words again reloads every NCO, as a dsp reset would
  task automatic next_case(input string name, output int samples, output int from,
                           output logic [63:0] flushed [$]);
    // a peak still pending is flushed by the restart
    flushed.delete();
    for (int k = 0; k < 32; k++)
      if (u_model.pend_valid[k])
        flushed.push_back({k[4:0], 1'b0, u_model.pend_index[k], u_model.pend_s[k][23:0]});
    from = record_log.size();
    #(urand_real(0.0, 60.0));
    rst_adc_n = 1'b0;
    #(2 * ADC_PERIOD + 1.0);
    rst_adc_n = 1'b1;
    wait_adc(4);
    load_case(name, 1'b0, samples);
  endtask

  // cases preamble and strong, which share their coefficients
  task automatic run_preamble();
    int          samples;
    int          from;
    logic [63:0] flushed [$];
    power_up(1'b1);
    load_case("preamble", 1'b1, samples);
    flushed.delete();
    stream_case("preamble", samples, 0, flushed);
    next_case("strong", samples, from, flushed);
    stream_case("strong", samples, from, flushed);
  endtask

  // Stops of the stop_restart run, by clock: 0 clk_dsp, 1 clk_adc, 2 clk_sys
  // and 3 clk_ring. Slot 4 of clock_errors holds the errors found before the
  // first stop or after the last one.
  localparam int STOP_WINDOW_LIMIT = 50000;
  localparam int BUSY_STOPS_NEEDED = 8;
  localparam int FIR_CYCLES = 256;
  localparam int SYS_STOP_OUTSTANDING = 12;

  int      stop_count [4];
  int      busy_stops [4];
  int      clock_errors [5];
  int      errors_charged;
  int      charged_clock;
  longint  first_stop_cycle;
  int      dsp_busy_frame;
  int      dsp_busy_peak;
  int      dsp_busy_record;
  int      sys_busy_port;
  int      sys_busy_raised;
  bit      ring_shifting;
  bit      ring_shifting_done;

  function automatic string clock_name(input int clock);
    case (clock)
      0: return "clk_dsp";
      1: return "clk_adc";
      2: return "clk_sys";
      3: return "clk_ring";
      default: return "outside the stops";
    endcase
  endfunction

  function automatic int errors_found();
    return errors + u_sink.errors + u_ring.errors;
  endfunction

  // errors found since the last stop go to the clock that stopped
  task automatic charge_errors(input int next_clock);
    clock_errors[charged_clock] += errors_found() - errors_charged;
    errors_charged = errors_found();
    charged_clock = next_clock;
  endtask

  task automatic note_stop(input int clock);
    charge_errors(clock);
    if (first_stop_cycle < 0)
      first_stop_cycle = dsp_cycles;
  endtask

  task automatic fail_on_clock(input int clock, input string text);
    charge_errors(charged_clock);
    fail(text);
    clock_errors[clock]++;
    errors_charged++;
  endtask

  function automatic bit peak_pending();
    for (int k = 0; k < 32; k++)
      if (u_model.pend_valid[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Two bursts in every channel, 96 frames apart, in a random channel order.
  // The first ones raise a record in every frame from 128 to 159, and the
  // second ones are on the air while the clocks stop. The amplitudes keep
  // 32 overlapping tones clear of the 12-bit limit and give S from about
  // 1.3 to 5 times the threshold.
  localparam logic [23:0] STOP_THRESHOLD = 24'd50;

  task automatic stop_restart_bursts();
    int order [32];
    for (int j = 0; j < 32; j++)
      order[j] = j;
    for (int j = 31; j > 0; j--) begin
      int other;
      int channel;
      other = urand(0, j);
      channel = order[j];
      order[j] = order[other];
      order[other] = channel;
    end
    for (int j = 0; j < 32; j++) begin
      u_adc.add_burst(order[j], 2 + j, urand(90, 180));
      u_adc.add_burst(order[j], 98 + j, urand(90, 180));
    end
  endtask

  task automatic adc_stop();
    note_stop(1);
    if (u_adc.frame_open)
      busy_stops[1]++;
    u_clk_adc.stop();
  endtask

  // clk_dsp through the idle handshake, the stream paused at a frame start
  task automatic dsp_stop();
    int cycles;
    bit frame;
    bit peak;
    bit record;
    @(u_adc.frame_done);
    wait_dsp(urand(10, 150));
    hold_stream();
    frame = dsp_cycles - last_commit_cycle < FIR_CYCLES;
    idle_enter(cycles);
    #(urand_real(0.0, dsp_period));
    note_stop(0);
    peak = peak_pending();
    record = u_model.outstanding() > 0;
    dsp_busy_frame += frame;
    dsp_busy_peak += peak;
    dsp_busy_record += record;
    if (frame || peak || record)
      busy_stops[0]++;
    u_clk_dsp.stop();
    #(urand_real(100.0, 1500.0));
    u_clk_dsp.start();
    stop_count[0]++;
    wait_dsp(urand(1, 64));
    idle_leave();
    wait_dsp(2);
    release_stream();
  endtask

  task automatic run_stop_restart();
    int          kinds [16];
    longint      window;
    logic [151:0] status;
    synthetic_setup(2, 32'hffff_ffff);
    configure(STOP_THRESHOLD, WORD, 32'hffff_ffff, 4'd0);
    u_ring.send_settings();
    stop_restart_bursts();
    u_sink.ready_percent = 90;

    // eight short clk_adc stops and five long ones at a frame start in random
    // order, then the three long ones inside a frame, each of which restarts
    // the history and so ends the records for 127 frames
    for (int i = 0; i < 16; i++)
      kinds[i] = (i < 8) ? 0 : ((i < 13) ? 1 : 2);
    for (int i = 12; i > 0; i--) begin
      int other;
      int kind;
      other = urand(0, i);
      kind = kinds[i];
      kinds[i] = kinds[other];
      kinds[other] = kind;
    end

    for (int c = 0; c < 5; c++)
      clock_errors[c] = 0;
    for (int c = 0; c < 4; c++) begin
      stop_count[c] = 0;
      busy_stops[c] = 0;
    end
    errors_charged = errors_found();
    charged_clock = 4;
    first_stop_cycle = -1;
    dsp_busy_frame = 0;
    dsp_busy_peak = 0;
    dsp_busy_record = 0;
    sys_busy_port = 0;
    sys_busy_raised = 0;
    ring_shifting = 1'b1;
    ring_shifting_done = 1'b0;

    start_stream();
    wait_index(32 * 124);
    fork
      // clk_sys
      begin
        for (int i = 0; i < 16; i++) begin
          int  waited;
          #(urand_real(2000.0, 5000.0));
          // Wait for a record on the port, but stop only with at most 12
          // records outstanding. A restart can flush a pending peak in every
          // channel at once, and such a flush must not meet a stopped clk_sys.
          // One raised during the stop reaches the FIFO after it ends, since
          // a frame needs over 600 cycles to pass the lanes.
          waited = 0;
          do begin
            @(negedge clk_sys);
            waited++;
          end while (waited < 2000 && ((!evt_tvalid && waited < 400) ||
                                       u_model.outstanding() > SYS_STOP_OUTSTANDING));
          if (urand(0, 3) != 0)
            u_sink.hold_low = 1'b1;
          #(urand_real(0.0, 2.0 * SYS_PERIOD));
          note_stop(2);
          sys_busy_port += evt_tvalid;
          sys_busy_raised += (u_model.outstanding() > 0);
          if (evt_tvalid || u_model.outstanding() > 0)
            busy_stops[2]++;
          u_clk_sys.stop();
          #(urand_real(50.0, 3000.0));
          u_clk_sys.start();
          stop_count[2]++;
          wait_sys(urand(1, 4));
          u_sink.hold_low = 1'b0;
        end
      end
      // clk_ring, in the middle of shifting
      begin
        for (int i = 0; i < 16; i++) begin
          #(urand_real(3000.0, 10000.0));
          note_stop(3);
          if (u_ring.shifted.size() > 0 && u_ring.step_kind.size() > 0)
            busy_stops[3]++;
          u_clk_ring.stop();
          #(urand_real(30.0, 3000.0));
          u_clk_ring.start();
          stop_count[3]++;
        end
      end
      // data shifted through the segment comes out intact
      begin
        while (ring_shifting) begin
          logic [151:0] first;
          first = {$urandom, $urandom, $urandom, $urandom, $urandom};
          u_ring.shift_word(first);
          u_ring.shift_word({$urandom, $urandom, $urandom, $urandom, $urandom});
          if (u_ring.shifted_out != first)
            fail_on_clock(3, $sformatf("ring contents changed on the way through: %h became %h",
                                       first, u_ring.shifted_out));
        end
        ring_shifting_done = 1'b1;
      end
      // clk_adc and clk_dsp in turn
      begin
        for (int i = 0; i < 16; i++) begin
          wait_dsp(urand(20, 200));
          case (kinds[i])
            0: begin
              // short, inside a frame: no stop is detected
              wait_frame_position(2, 28);
              #(urand_real(0.0, ADC_PERIOD - 2.0));
              adc_stop();
              #(urand_real(5.0, 40.0));
              u_clk_adc.start();
            end
            1: begin
              // long, at a frame start with the stream paused
              hold_stream();
              #(urand_real(0.0, ADC_PERIOD));
              adc_stop();
              #(urand_real(400.0, 1500.0));
              u_clk_adc.start();
              wait_adc(16);
              release_stream();
            end
            default: begin
              // Long, inside a frame: the partial frame is dropped. The next
              // frame starts at least 18 samples after the restart, past the
              // input FIFO's clear handshake.
              wait_frame_position(6, 14);
              #(urand_real(0.0, 60.0));
              adc_stop();
              drop_frame("clk_adc stop");
              #(urand_real(400.0, 1500.0));
              u_clk_adc.start();
              u_adc.resume(0);
            end
          endcase
          stop_count[1]++;
          dsp_stop();
        end
      end
    join_any
    wait (stop_count[0] == 16 && stop_count[1] == 16 && stop_count[2] == 16 && stop_count[3] == 16);
    charge_errors(4);

    // window and work in flight
    window = dsp_cycles - first_stop_cycle;
    $display("stop_restart: the 64 stops took %0d clk_dsp cycles", window);
    if (window > STOP_WINDOW_LIMIT)
      fail($sformatf("the 64 stops took %0d clk_dsp cycles, more than %0d", window,
                     STOP_WINDOW_LIMIT));
    for (int c = 0; c < 4; c++)
      if (busy_stops[c] < BUSY_STOPS_NEEDED)
        fail($sformatf("%s: %0d of 16 stops found work in flight, %0d needed", clock_name(c),
                       busy_stops[c], BUSY_STOPS_NEEDED));

    ring_shifting = 1'b0;
    wait (ring_shifting_done);
    wait_index(u_adc.next_index + 32 * 8);
    stop_stream();
    drain(20000);
    check_complete("stop_restart");
    check_counts("stop_restart", status);
    charge_errors(4);

    $display("stop_restart: clk_dsp stops %0d, with work in flight %0d (frame in the pipeline %0d, peak pending %0d, record waiting %0d), errors %0d",
             stop_count[0], busy_stops[0], dsp_busy_frame, dsp_busy_peak, dsp_busy_record,
             clock_errors[0]);
    $display("stop_restart: clk_adc stops %0d, with work in flight %0d (inside a frame), errors %0d",
             stop_count[1], busy_stops[1], clock_errors[1]);
    $display("stop_restart: clk_sys stops %0d, with work in flight %0d (record on the port %0d, records raised and not received %0d), errors %0d",
             stop_count[2], busy_stops[2], sys_busy_port, sys_busy_raised, clock_errors[2]);
    $display("stop_restart: clk_ring stops %0d, with work in flight %0d (inside a shift), errors %0d",
             stop_count[3], busy_stops[3], clock_errors[3]);
    $display("stop_restart: errors outside the stops %0d", clock_errors[4]);
  endtask

  // The stream pauses after the frame whose commit raises the channel's next
  // record, and idle_req rises the given number of cycles later. clk_dsp stops
  // at the first edge with idle_ack high, so a frame still in any unit keeps
  // its record until the restart.
  task automatic idle_on_record(input int channel, input int delay);
    int cycles;
    int raised;
    int frames;
    raised = u_model.channel_raised[channel];
    frames = 0;
    while (u_model.channel_raised[channel] == raised && frames < 40) begin
      @(u_adc.frame_done);
      #0.1;
      frames++;
    end
    if (u_model.channel_raised[channel] == raised)
      fail($sformatf("bench: no record of channel %0d raised in 40 frames", channel));
    u_adc.hold_at_frame = 1'b1;
    wait_dsp(delay);
    idle_enter(cycles);
    u_clk_dsp.stop();
    $display("%0t record of channel %0d: idle_req %0d cycles after the frame, idle_ack %0d later",
             $realtime, channel, delay, cycles);
    #4000;
    take_records();
    if (u_model.outstanding() != 0)
      fail($sformatf("%0d records missing while clk_dsp was stopped %0d cycles after idle_req",
                     u_model.outstanding(), cycles));
    u_clk_dsp.start();
    wait_dsp(urand(1, 30));
    idle_leave();
    release_stream();
  endtask

  // the idle handshake
  task automatic run_idle();
    int          cycles;
    logic [151:0] status;
    synthetic_setup(1, 32'hffff_ffff);
    u_adc.add_burst(7, 2, 400);
    u_adc.add_burst(19, 10, 400);
    u_adc.add_burst(28, 70, 400);
    u_adc.add_burst(29, 13, 400);
    u_adc.add_burst(2, 16, 400);
    u_adc.add_burst(13, 19, 400);
    start_stream();

    // at a frame start: channel 7 reported by frame 128, channel 19 pending
    wait_index(32 * 129 + 5);
    hold_stream();
    idle_enter(cycles);
    $display("%0t idle_ack after %0d cycles, %0d records outstanding", $realtime, cycles,
             u_model.outstanding());
    if (!u_model.pend_valid[19])
      fail("bench: channel 19 has no pending peak at the idle handshake");
    #(urand_real(0.0, dsp_period));
    u_clk_dsp.stop();
    // the records of committed frames leave while clk_dsp is stopped
    #4000;
    take_records();
    if (u_model.outstanding() != 0)
      fail($sformatf("%0d records of committed frames not delivered while clk_dsp was stopped",
                     u_model.outstanding()));
    u_clk_dsp.start();
    wait_dsp(urand(1, 30));
    idle_leave();
    release_stream();

    // the frame that raises a record is the last one, requested at four delays
    idle_on_record(19, 40);
    idle_on_record(29, 200);
    idle_on_record(2, 350);
    idle_on_record(13, 450);

    // inside a frame: the partial frame is dropped and the next one restarts
    wait_index(32 * 150);
    wait_frame_position(6, 10);
    drop_frame("idle handshake");
    idle_raise();
    u_adc.streaming = 1'b0;
    idle_wait_ack(cycles);
    $display("%0t idle_ack after %0d cycles", $realtime, cycles);
    dsp_clock_off(urand_real(500.0, 2000.0));
    wait_dsp(64);
    idle_leave();
    u_adc.resume(0);
    start_stream();

    // clk_adc stop just before idle_req: the stop is still seen
    wait_index(32 * 160);
    wait_frame_position(5, 12);
    #(urand_real(0.0, 60.0));
    drop_frame("clk_adc stop");
    u_clk_adc.stop();
    wait_dsp(urand(0, 8));
    idle_enter(cycles);
    wait_dsp(100);
    u_clk_dsp.stop();
    u_ring.read_status(status);
    if (!u_ring.adc_stopped(status))
      fail("adc_stopped low after a clk_adc stop just before idle_req");
    u_clk_dsp.start();
    wait_dsp(64);
    idle_leave();
    wait_dsp(40);
    u_clk_adc.start();
    u_adc.resume(0);

    // clk_adc stop inside a clk_dsp stop: no frame takes samples from the stop
    wait_index(32 * 170);
    wait_frame_position(6, 12);
    drop_frame("idle handshake");
    idle_enter(cycles);
    u_clk_dsp.stop();
    #(urand_real(200.0, 600.0));
    u_clk_adc.stop();
    #(urand_real(500.0, 1500.0));
    u_clk_adc.start();
    #(urand_real(500.0, 1500.0));
    u_clk_dsp.start();
    wait_dsp(64);
    wait_frame_position(4, 16);
    idle_leave();
    u_adc.resume(0);

    wait_index(32 * 200);
    stop_stream();
    drain(20000);
    check_complete("idle");
    check_counts("idle", status);

    // with nothing in flight the acknowledge follows the 32 cycles at once
    drop_frame("idle handshake");
    idle_enter(cycles);
    $display("%0t idle_ack after %0d cycles with the pipeline empty", $realtime, cycles);
    if (cycles > 40)
      fail($sformatf("idle_ack took %0d cycles with nothing in flight", cycles));
    idle_leave();
  endtask

  // event FIFO full
  // 16 FIFO entries and the AXI4-Stream output register
  localparam int CAPACITY = 17;

  task automatic run_backpressure();
    int          raised;
    int          held;
    int          from;
    longint      blocked;
    logic [151:0] status;
    power_up(1'b1);
    configure(24'd200, WORD, 32'hffff_ffff, 4'd0);
    load_filter(1, 32767);
    u_ring.send_settings();
    u_adc.use_case = 1'b0;
    u_adc.burst_word = WORD;
    u_adc.noise = 0;
    // one impulse burst reaches all 32 channels, then single records
    u_adc.add_burst(32, 2, 2000);
    u_adc.add_burst(4, 70, 1500);
    u_adc.add_burst(11, 90, 1500);
    drops_allowed = 1'b1;
    start_stream();

    // the burst's records are raised by frame 128 with evt_tready low
    wait_index(32 * 120);
    u_sink.hold_low = 1'b1;
    blocked = dsp_cycles;
    wait_index(32 * 140);
    take_records();
    if (record_log.size() != 0)
      fail($sformatf("%0d records accepted with evt_tready low", record_log.size()));
    raised = 0;
    for (int k = 0; k < 32; k++)
      foreach (u_model.expected[k][i])
        if (u_model.expected[k][i].record[57:24] == 34'd65)
          raised++;
    if (raised <= CAPACITY)
      fail($sformatf("bench: %0d records raised, too few to fill the event FIFO", raised));
    u_ring.read_status(status);
    $display("%0t event_drops %0d with %0d records raised and evt_tready low", $realtime,
             u_ring.event_drops(status), raised);
    if (u_ring.event_drops(status) != raised - CAPACITY)
      fail($sformatf("event_drops %0d; %0d of the %0d records should find the FIFO full",
                     u_ring.event_drops(status), raised - CAPACITY, raised));
    event_drops_expected = raised - CAPACITY;

    // the records held leave under a random ready
    u_sink.ready_percent = 30;
    u_sink.hold_low = 1'b0;
    wait_dsp(3000);
    take_records();
    held = record_log.size();
    if (held != CAPACITY)
      fail($sformatf("%0d records held in the event FIFO and output register, %0d expected",
                     held, CAPACITY));
    foreach (record_log[i])
      if (record_log[i][58])
        fail($sformatf("record %h written before the drops has the drop flag", record_log[i]));
    for (int k = 0; k < 32; k++)
      if (u_model.expected[k].size() > 0 && u_model.expected[k][0].record[57:24] == 34'd65) begin
        void'(u_model.expected[k].pop_front());
        records_dropped++;
      end
    if (records_dropped + held != raised)
      fail($sformatf("%0d records held and %0d dropped, %0d raised", held, records_dropped, raised));
    note_loss("records lost at a full FIFO", blocked, dsp_cycles);
    drops_allowed = 1'b0;

    // the next record written carries the drop flag, later ones do not
    from = record_log.size();
    u_sink.ready_percent = 100;
    wait_index(32 * 230);
    stop_stream();
    drain(20000);
    check_complete("backpressure");
    if (record_log.size() < from + 2)
      fail($sformatf("%0d records after the drops, at least 2 expected", record_log.size() - from));
    for (int i = from; i < record_log.size(); i++)
      if (record_log[i][58] != (i == from))
        fail($sformatf("record %h after the drops: drop flag %0d", record_log[i], record_log[i][58]));
    check_counts("backpressure", status);
  endtask

  // ring loading while clk_dsp is stopped, polls, settings without ring edges
  task automatic run_ring();
    int          cycles;
    logic [151:0] status;
    synthetic_setup(1, 32'hffff_ff00);
    u_adc.add_burst(12, 2, 400);
    u_adc.add_burst(2, 80, 400);
    u_adc.add_burst(6, 84, 400);
    u_adc.add_burst(20, 120, 400);
    start_stream();

    // two updates while clk_dsp is stopped: the latest wins
    wait_index(32 * 70);
    hold_stream();
    idle_enter(cycles);
    u_clk_dsp.stop();
    u_ring.threshold = 24'd250;
    u_ring.channel_enable = 32'h0000_00ff;
    u_ring.send_no_wait(1'b1, 1'b0, 5 * 8, 64'h0);
    u_ring.shift_word(u_ring.read_only_word());
    u_ring.overrun_expected = 1'b1;
    u_ring.overrun_seen = 1'b0;
    u_ring.threshold = 24'd300;
    u_ring.channel_enable = 32'hffff_ff40;
    u_ring.send_no_wait(1'b1, 1'b0, 7 * 8, 64'd16384);
    u_ring.shift_word(u_ring.read_only_word());
    // read-only polls with random fields leave the waiting update alone
    for (int i = 0; i < 3; i++) begin
      u_ring.read_status(status);
      if (!u_ring.dsp_pending(status))
        fail("dsp_pending low while clk_dsp is stopped");
    end
    if (!u_ring.overrun_seen)
      fail("overrun not flagged after two updates with clk_dsp stopped");
    u_ring.overrun_expected = 1'b0;
    u_model.write_command(1'b0, 7 * 8, 64'd16384);
    u_model.set_settings(24'd300, WORD, 32'hffff_ff40);
    u_clk_dsp.start();
    wait_dsp(urand(2, 40));
    idle_leave();
    for (int i = 0; i < 40; i++) begin
      u_ring.read_status(status);
      if (!u_ring.dsp_pending(status))
        break;
    end
    if (u_ring.dsp_pending(status))
      fail("dsp_pending still high 40 polls after clk_dsp restarted");
    release_stream();

    // settings take effect with no further ring edge
    wait_index(32 * 90);
    u_ring.channel_enable = 32'hffff_fffc;
    u_model.set_settings(24'd300, WORD, 32'hffff_fffc);
    u_ring.send_no_wait(1'b0, 1'b0, 0, 64'h0);
    @(posedge clk_ring);
    u_clk_ring.stop();
    wait_index(32 * 240);
    stop_stream();
    drain(20000);
    u_clk_ring.start();
    check_complete("ring");
    check_counts("ring", status);
    ring_reset_copy();
  endtask

  // Ring copies around a dsp reset. An update still waiting at the reset is
  // applied without its command. An update that arrives while the copy after
  // the reset is in progress is a new one, so its command runs, and a
  // coefficient write is acknowledged only after the sweep has passed its
  // address (255 is swept last, 256 cycles after the release).
  task automatic ring_reset_copy();
    int          cycles;
    logic [151:0] status;
    longint      start;
    realtime     update_time;
    realtime     release_time;
    logic [63:0] value;

    // waiting at the reset, with clk_dsp stopped; the stream stopped inside
    // a frame, which the idle request drops
    drop_frame("idle handshake");
    idle_enter(cycles);
    u_clk_dsp.stop();
    u_ring.threshold = 24'd280;
    u_ring.channel_enable = 32'hffff_f7ff;
    u_ring.send_no_wait(1'b1, 1'b0, 3 * 8 + 1, 64'h1800);
    u_ring.shift_word(u_ring.read_only_word());
    rst_dsp_n = 1'b0;
    model_dsp_reset();
    u_model.set_settings(24'd280, WORD, 32'hffff_f7ff);
    idle_req = 1'b0;
    #(urand_real(1.0, 30.0));
    u_clk_dsp.start();
    wait_dsp(4);
    #(urand_real(0.5, dsp_period - 0.5));
    rst_dsp_n = 1'b1;
    wait_dsp(300);
    u_ring.read_status(status);
    if (u_ring.dsp_pending(status))
      fail("the update waiting at rst_dsp_n was not applied after it");

    // Arriving during the copy: the update edge falls 5 to 12.5 cycles after
    // the release, which spans the copy and its check.
    for (int step = 0; step < 16; step++) begin
      value = 64'(16'h0200 + 16'(step * 16'h0040));
      fork
        u_ring.send(1'b1, 1'b0, 255, value);
        begin
          do begin
            @(negedge clk_ring);
            #0.01;
          end while (u_ring.step_kind.size() > 40);
          update_time = $realtime - 0.01 + (u_ring.step_kind.size() - 1) * RING_FAST
                        + u_clk_ring.low_time;
          rst_dsp_n = 1'b0;
          model_dsp_reset();
          release_time = update_time - (5.0 + 0.5 * step) * dsp_period;
          #(release_time - $realtime);
          rst_dsp_n = 1'b1;
        end
      join
      if ($realtime - release_time < 256 * dsp_period)
        fail($sformatf("write to coefficient 255, updated %0.1f cycles after rst_dsp_n rose, acknowledged after %0.1f",
                       (update_time - release_time) / dsp_period,
                       ($realtime - release_time) / dsp_period));
      u_model.write_command(1'b0, 255, value);
    end

    // the discarded command and the last write by their effect
    load_filter(1, 8192);
    load_program(9, 32'h0080_0000, 32'h0000_4000);
    start = u_adc.next_index / 32;
    u_adc.burst_count = 0;
    u_adc.add_burst(11, start + 2, 400);
    u_adc.add_burst(24, start + 4, 400);
    u_adc.add_burst(9, start + 6, 400);
    start_stream();
    wait_index(32 * (start + 140));
    stop_stream();
    drain(20000);
    check_complete("ring reset copy");
    check_counts("ring reset copy", status);
  endtask

  // a frame-index gap flushes a pending peak and restarts the history
  task automatic run_restart();
    logic [151:0] status;
    synthetic_setup(1, 32'hffff_ffff);
    u_adc.add_burst(10, 2, 400);
    u_adc.add_burst(14, 40, 400);
    u_adc.add_burst(18, 60, 400);
    u_adc.add_burst(22, 94, 400);
    start_stream();
    wait_index(32 * 90);
    wait_frame_position(6, 14);
    #(urand_real(0.0, 60.0));
    drop_frame("clk_adc stop");
    u_clk_adc.stop();
    #(urand_real(500.0, 1500.0));
    u_clk_adc.start();
    u_adc.resume(0);
    wait_index(32 * 230);
    stop_stream();
    drain(20000);
    check_complete("restart");
    check_counts("restart", status);
    // channel 10 flushed at the restart with the index of its own frame
    begin
      bit seen;
      seen = 1'b0;
      foreach (record_log[i])
        if (record_log[i][63:59] == 5'd10 && record_log[i][57:24] == 34'd65)
          seen = 1'b1;
      if (!seen)
        fail("the pending peak of channel 10 was not flushed by the restart");
    end
  endtask

  // the first record after a loss carries the drop flag and the second not
  task automatic check_flag_pair(input string what, input int from);
    if (record_log.size() < from + 2) begin
      fail($sformatf("%s: %0d records after it, at least 2 expected", what, record_log.size() - from));
      return;
    end
    $display("%0t %s: drop flags %0d and %0d on records %h and %h", $realtime, what,
             record_log[from][58], record_log[from + 1][58], record_log[from], record_log[from + 1]);
    if (!record_log[from][58] || record_log[from + 1][58])
      fail($sformatf("%s: drop flags %0d and %0d on the next two records, 1 and 0 expected", what,
                     record_log[from][58], record_log[from + 1][58]));
  endtask

  // One loss of each kind, far enough apart that every record is decided.
  // A restart flushes the pending peaks, so the records after each loss are
  // raised at once: those of an impulse after a clk_adc stop, with
  // evt_tready low so that some find the FIFO full, then two after an adc
  // reset at a frame start, which drops nothing, and two after an idle
  // request inside a frame.
  task automatic run_drop_flag();
    int          cycles;
    int          raised;
    int          held;
    int          from;
    longint      blocked;
    logic [151:0] status;
    power_up(1'b1);
    configure(24'd200, WORD, 32'hffff_ffff, 4'd0);
    load_filter(1, 32767);
    u_ring.send_settings();
    u_adc.use_case = 1'b0;
    u_adc.burst_word = WORD;
    u_adc.noise = 0;
    u_adc.add_burst(32, 2, 2000);
    start_stream();

    // clk_adc stop with the impulse's peaks pending and evt_tready low
    wait_index(32 * 68);
    u_sink.hold_low = 1'b1;
    wait_frame_position(6, 14);
    #(urand_real(0.0, 60.0));
    drop_frame("clk_adc stop");
    u_clk_adc.stop();
    #(urand_real(400.0, 1500.0));
    u_clk_adc.start();
    u_adc.resume(0);
    blocked = dsp_cycles;
    wait_index(u_adc.next_index + 32 * 3);
    wait_dsp(1200);
    raised = 0;
    for (int k = 0; k < 32; k++)
      foreach (u_model.expected[k][i])
        if (u_model.expected[k][i].record[57:24] == 34'd65)
          raised++;
    if (raised < CAPACITY + 2)
      fail($sformatf("bench: %0d records flushed, too few to fill the event FIFO", raised));
    u_sink.hold_low = 1'b0;
    wait_dsp(600);
    take_records();
    held = record_log.size();
    if (held != CAPACITY)
      fail($sformatf("%0d records held in the event FIFO and output register, %0d expected",
                     held, CAPACITY));
    check_flag_pair("clk_adc stop", 0);
    for (int k = 0; k < 32; k++)
      if (u_model.expected[k].size() > 0 && u_model.expected[k][0].record[57:24] == 34'd65) begin
        void'(u_model.expected[k].pop_front());
        records_dropped++;
      end
    if (records_dropped + held != raised)
      fail($sformatf("%0d records held and %0d dropped, %0d raised", held, records_dropped, raised));
    note_loss("records lost at a full FIFO", blocked, dsp_cycles);
    event_drops_expected = records_dropped;

    // two peaks flushed by an adc reset with the stream paused at a frame start
    u_adc.burst_count = 0;
    u_adc.add_burst(9, u_adc.next_index / 32 + 2, 400);
    u_adc.add_burst(27, u_adc.next_index / 32 + 3, 400);
    wait_index(u_adc.next_index + 32 * 68);
    hold_stream();
    wait_dsp(200);
    from = record_log.size();
    #(urand_real(0.0, 60.0));
    rst_adc_n = 1'b0;
    #(2 * ADC_PERIOD + 1.0);
    rst_adc_n = 1'b1;
    wait_adc(16);
    u_adc.burst_count = 0;
    u_adc.add_burst(12, 2, 400);
    u_adc.add_burst(20, 3, 400);
    release_stream();
    wait_index(32 * 4);
    wait_dsp(1500);
    take_records();
    check_flag_pair("records lost at a full FIFO", from);

    // two peaks flushed after an idle request inside a frame
    wait_index(32 * 68);
    wait_frame_position(6, 10);
    from = record_log.size();
    drop_frame("idle handshake");
    idle_raise();
    u_adc.streaming = 1'b0;
    idle_wait_ack(cycles);
    wait_dsp(64);
    idle_leave();
    u_adc.resume(0);
    start_stream();
    wait_index(u_adc.next_index + 32 * 4);
    stop_stream();
    drain(20000);
    check_flag_pair("idle handshake", from);

    check_complete("drop_flag");
    check_counts("drop_flag", status);
    $display("%0t drop_flag: revision %0d, bits 151:81 %h", $realtime, u_ring.revision(status),
             status[151:81]);
    if (u_ring.revision(status) != 1 || status[151:81] != '0)
      fail($sformatf("revision %0d and bits 151:81 %h in the status, 1 and zero expected",
                     u_ring.revision(status), status[151:81]));
    if (flags_undecided != 0)
      fail($sformatf("bench: %0d records undecided in a run that spaces its losses apart",
                     flags_undecided));
  endtask

  // The 32 records of an impulse's flush are written channel by channel,
  // 3 cycles apart within a group of four and 9 cycles between groups. The
  // second drop is placed from 630 cycles after the flush commit, in the
  // middle of a frame, where seed 1 found it among the writes of channels 14
  // to 17. Each step costs 72 frames, because a restart needs a full history
  // before the next impulse's peaks are pending.
  localparam int SWEEP_FROM = 630;
  localparam int SWEEP_STEPS = 16;

  // A loss in the cycle of a write, swept one clk_dsp cycle at a time. Each
  // attempt flushes an impulse's peaks with an idle request inside a frame
  // and drops the next frame with a second one while their records are
  // written. After the second drop exactly one of the 31 records that follow
  // the first must carry the flag.
  task automatic run_drop_write();
    int          cycles;
    int          raised;
    int          frames;
    int          from;
    int          channel;
    int          flagged;
    int          first_channel;
    int          last_channel;
    longint      flushed;
    logic [151:0] status;
    power_up(1'b1);
    configure(24'd200, WORD, 32'hffff_ffff, 4'd0);
    load_filter(1, 32767);
    u_ring.send_settings();
    u_adc.use_case = 1'b0;
    u_adc.burst_word = WORD;
    u_adc.noise = 0;
    first_channel = -1;
    last_channel = -1;
    start_stream();

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      // impulse peaks pending after a full history
      u_adc.burst_count = 0;
      u_adc.add_burst(32, u_adc.next_index / 32 + 2, 2000);
      wait_index(u_adc.next_index + 32 * 70);

      // first drop, the flush frame follows it
      wait_frame_position(6, 10);
      drop_frame("idle handshake");
      idle_raise();
      u_adc.streaming = 1'b0;
      idle_wait_ack(cycles);
      wait_dsp(64);
      idle_leave();
      raised = u_model.channel_raised[31];
      u_adc.resume(0);
      start_stream();
      frames = 0;
      while (u_model.channel_raised[31] == raised && frames < 4) begin
        @(u_adc.frame_done);
        #0.1;
        frames++;
      end
      if (u_model.channel_raised[31] == raised)
        fail("bench: the impulse's peaks were not flushed after the idle handshake");
      flushed = last_commit_cycle;
      from = record_log.size();

      // second drop, one cycle later in every attempt
      while (dsp_cycles < flushed + SWEEP_FROM + step - 1)
        @(posedge clk_dsp);
      if (!u_adc.frame_open)
        fail("bench: no frame open at the second idle request");
      drop_frame("idle handshake");
      idle_raise();
      u_adc.streaming = 1'b0;
      idle_wait_ack(cycles);
      wait_dsp(64);
      idle_leave();
      wait_dsp(200);
      take_records();

      // the flag of the first drop on the first record, the second on one more
      if (record_log.size() != from + 32) begin
        fail($sformatf("%0d records after the flush, 32 expected", record_log.size() - from));
      end else begin
        if (!record_log[from][58])
          fail($sformatf("record %h, the first after an idle handshake inside a frame, has drop flag 0",
                         record_log[from]));
        flagged = 0;
        channel = -1;
        for (int i = from + 1; i < from + 32; i++)
          if (record_log[i][58]) begin
            flagged++;
            if (channel < 0)
              channel = int'(record_log[i][63:59]);
          end
        $display("%0t drop_write: idle_req %0d cycles after the flush commit, %0d of 31 records flagged%s",
                 $realtime, SWEEP_FROM + step, flagged,
                 (channel < 0) ? "" : $sformatf(", first in channel %0d", channel));
        if (flagged != 1)
          fail($sformatf("%0d of the 31 records written around a drop %0d cycles after the flush commit have the drop flag, exactly 1 expected",
                         flagged, SWEEP_FROM + step));
        if (first_channel < 0)
          first_channel = channel;
        last_channel = channel;
      end
      u_adc.resume(0);
      start_stream();
    end

    stop_stream();
    drain(20000);
    check_complete("drop_write");
    check_counts("drop_write", status);
    if (first_channel == last_channel)
      fail($sformatf("bench: the drop never moved past a write (flag in channel %0d throughout)",
                     first_channel));
  endtask

  // Counted from the clk_adc edge that captures a frame's last sample, the
  // frame before it enters the derotator after about 243 clk_dsp cycles and
  // its last channel sample leaves the staging buffers after about 388.
  localparam int PASSAGE_FIRST = 240;
  localparam int PASSAGE_LAST = 390;

  int sweep_reads;

  // rst_dsp_n alone, swept over a sample's FIFO transfer
  task automatic run_reset_dsp();
    realtime     frame_edge;
    logic [151:0] status;
    longint      start;
    int          cycles;
    bit          offered;
    logic [63:0] offered_record;
    synthetic_setup(1, 32'hffff_ffff);
    u_adc.add_burst(4, 2, 400);
    u_adc.add_burst(5, 2, 400);
    u_adc.add_burst(6, 2, 400);
    u_adc.add_burst(20, 10, 400);
    start_stream();

    // three records wait with evt_tready low, channel 20 has a peak pending
    wait_index(32 * 126);
    u_sink.hold_low = 1'b1;
    wait_index(32 * 134);
    if (!u_model.pend_valid[20])
      fail("bench: channel 20 has no pending peak before the resets");
    for (int k = 0; k < 8; k++) begin
      wait_frame_position(10, 10);
      #(k * dsp_period + urand_real(0.0, dsp_period));
      rst_dsp_n = 1'b0;
      model_dsp_reset();
      if (k == 0) begin
        // the record on the port stays until taken, the ones behind it are lost
        @(negedge clk_sys);
        offered = evt_tvalid;
        offered_record = evt_tdata;
        u_model.mark_forbidden();
        if (offered)
          foreach (u_model.expected[offered_record[63:59]][i])
            if (u_model.expected[offered_record[63:59]][i].record ==
                {offered_record[63:59], offered_record[57:0]})
              u_model.expected[offered_record[63:59]][i].forbidden = 1'b0;
      end
      wait_dsp(4);
      #(urand_real(0.5, dsp_period - 0.5));
      rst_dsp_n = 1'b1;
      if (k == 0) begin
        wait_dsp(100);
        u_sink.hold_low = 1'b0;
        wait_sys(20);
        take_records();
        if (offered && (record_log.size() != 1 || record_log[0] != offered_record))
          fail($sformatf("record %h offered at rst_dsp_n not delivered", offered_record));
      end
      wait_dsp(urand(200, 800));
    end

    // Resets in every cycle of a frame's passage from the derotator through
    // the crossbar. A staging buffer left with a stale entry or pointer
    // holds back a lane's last sample of every frame until the next frame
    // arrives, which frame_cycles shows. The first frame after the reset
    // reaches the lanes about 1380 cycles after the capture edge, so the
    // status is captured at 1760 and shifted out while the next reset, six
    // frames later, is prepared.
    frame_edge = 0.0;
    for (int cycle = PASSAGE_FIRST; cycle <= PASSAGE_LAST; cycle++) begin
      do
        wait_frame_position(0, 0);
      while ($realtime < frame_edge + 1600.0 * dsp_period);
      frame_edge = $realtime;
      #(cycle * dsp_period + urand_real(0.0, dsp_period));
      pulse_dsp_reset();
      #(frame_edge + 1760.0 * dsp_period - 153.0 * RING_FAST - $realtime);
      sweep_reads++;
      fork
        begin
          automatic int reset_cycle = cycle;
          logic [151:0] sweep_status;
          u_ring.read_status(sweep_status);
          if (verbose)
            $display("%0t reset %0d cycles into a frame: frame_cycles %0d", $realtime, reset_cycle,
                     u_ring.frame_cycles(sweep_status));
          if (u_ring.frame_cycles(sweep_status) > FRAME_CYCLES_LIMIT ||
              u_ring.event_drops(sweep_status) != 0)
            fail($sformatf("reset %0d cycles into a frame: frame_cycles %0d event_drops %0d",
                           reset_cycle, u_ring.frame_cycles(sweep_status),
                           u_ring.event_drops(sweep_status)));
          sweep_reads--;
        end
      join_none
    end
    wait (sweep_reads == 0);

    // nothing processed since the last reset
    hold_stream();
    rst_dsp_n = 1'b0;
    model_dsp_reset();
    wait_dsp(4);
    #(urand_real(0.5, dsp_period - 0.5));
    rst_dsp_n = 1'b1;
    // an idle request in the first cycle after the reset
    @(posedge clk_dsp);
    #0.5;
    idle_req = 1'b1;
    idle_wait_ack(cycles);
    idle_leave();
    wait_dsp(300);
    u_ring.read_status(status);
    if (u_ring.frame_cycles(status) != 0 || u_ring.frames_committed(status) != 0 ||
        u_ring.frames_dropped(status) != 0 || u_ring.event_drops(status) != 0)
      fail($sformatf("rst_dsp_n left frame_cycles %0d committed %0d dropped %0d event_drops %0d",
                     u_ring.frame_cycles(status), u_ring.frames_committed(status),
                     u_ring.frames_dropped(status), u_ring.event_drops(status)));
    if (u_ring.dsp_pending(status))
      fail("settings not copied again after rst_dsp_n");

    // memories swept: load again, then a burst after the restart
    load_filter(1, 8192);
    load_program(9, 32'h0080_0000, 32'h0000_4000);
    load_program(17, 32'hff40_0000, 32'hffff_e000);
    u_ring.send_settings();
    start = u_adc.next_index / 32;
    u_adc.burst_count = 0;
    u_adc.add_burst(23, start + 2, 400);
    release_stream();
    wait_index(32 * (start + 134));
    stop_stream();
    drain(20000);
    check_complete("reset_dsp");
    check_counts("reset_dsp", status);
  endtask

  // rst_adc_n alone, swept over a sample's FIFO transfer
  task automatic run_reset_adc();
    logic [151:0] status;
    synthetic_setup(1, 32'hffff_ffff);
    configure(24'd300, WORD, 32'hffff_ffff, 4'd6);
    u_ring.send_settings();
    u_adc.add_burst(4, 2, 400);
    start_stream();
    wait_index(32 * 80);
    // the pending peak is flushed by the restart at index 0
    for (int k = 0; k < 8; k++) begin
      wait_frame_position(12, 12);
      #(k * dsp_period + urand_real(0.0, dsp_period));
      rst_adc_n = 1'b0;
      #(2 * ADC_PERIOD + urand_real(0.5, 10.0));
      rst_adc_n = 1'b1;
      // samples at the first two edges are ignored, then a gap for the dc_shift copy
      wait_adc(2);
      u_adc.streaming = 1'b0;
      wait_adc(16);
      if (k == 7) begin
        u_adc.burst_count = 0;
        u_adc.add_burst(8, 2, 400);
        u_adc.add_burst(27, 6, 400);
      end
      u_adc.streaming = 1'b1;
      wait_index(32 * 3 + urand(0, 31));
    end
    wait_index(32 * 140);
    stop_stream();
    drain(20000);
    check_complete("reset_adc");
    check_counts("reset_adc", status);
  endtask

  // rst_sys_n alone, swept over the read side of the event FIFO
  task automatic run_reset_sys();
    logic [151:0] status;
    synthetic_setup(1, 32'hffff_ffff);
    // groups of three records, twelve frames apart
    for (int g = 0; g < 6; g++) begin
      u_adc.add_burst(g, 2 + 12 * g, 400);
      u_adc.add_burst(g + 8, 2 + 12 * g, 400);
      u_adc.add_burst(g + 16, 2 + 12 * g, 400);
    end
    start_stream();
    for (int g = 0; g < 6; g++) begin
      int first;
      // the group is raised by frame 128 + 12g and waits in the event FIFO
      wait_index(32 * (126 + 12 * g));
      u_sink.hold_low = 1'b1;
      wait_index(32 * (136 + 12 * g));
      take_records();
      first = record_log.size();
      u_sink.hold_low = 1'b0;
      @(negedge clk_sys);
      wait_sys(g);
      #(urand_real(0.5, SYS_PERIOD - 0.5));
      rst_sys_n = 1'b0;
      take_records();
      u_model.mark_forbidden();
      if (record_log.size() - first > g + 1)
        fail($sformatf("%0d records accepted in %0d cycles", record_log.size() - first, g + 1));
      #(2 * SYS_PERIOD + urand_real(0.5, 5.0));
      rst_sys_n = 1'b1;
    end
    wait_index(32 * 200);
    stop_stream();
    drain(20000);
    check_complete("reset_sys");
    check_counts("reset_sys", status);
  endtask

  // rst_ring_n alone
  task automatic run_reset_ring();
    logic [151:0] status;
    logic [151:0] pattern;
    longint      start;
    synthetic_setup(1, 32'hffff_ffff);
    u_adc.add_burst(6, 2, 400);
    // its peak falls while the settings are cleared, so it makes no event
    u_adc.add_burst(9, 30, 400);
    start_stream();
    wait_index(32 * 75);
    // Updates in the sweep carry settings equal to the cleared ones, apart
    // from the threshold, so events do not hang on which of them apply.
    u_ring.unique_word = '0;
    u_ring.channel_enable = '0;
    u_model.set_settings(24'd0, 16'd0, 32'd0);
    // swept after an update edge over the copy into clk_dsp
    for (int k = 0; k < 6; k++) begin
      u_ring.threshold = 24'd300 + 24'(k);
      u_ring.send_no_wait(1'b0, 1'b0, 0, 64'h0);
      @(posedge clk_ring);
      #(k * 2 * dsp_period + urand_real(0.0, dsp_period));
      rst_ring_n = 1'b0;
      // an update during the reset is ignored
      u_ring.send_no_wait(1'b1, 1'b0, 3, 64'h7777);
      // the first two edges after the release are still in reset
      pattern = {$urandom, $urandom, $urandom, $urandom, $urandom};
      @(posedge clk_ring);
      u_ring.queue_word(pattern);
      @(negedge clk_ring);
      #1;
      rst_ring_n = 1'b1;
      u_ring.wait_steps();
      u_ring.shift_word('0);
      if (u_ring.shifted_out != {pattern[151:2], 2'b00})
        fail($sformatf("segment after rst_ring_n: %h, %h expected", u_ring.shifted_out,
                       {pattern[151:2], 2'b00}));
      u_ring.read_status(status);
      if (u_ring.update_count(status) != 0 || u_ring.dsp_pending(status))
        fail($sformatf("update_count %0d dsp_pending %0d after rst_ring_n",
                       u_ring.update_count(status), u_ring.dsp_pending(status)));
    end
    wait_index(32 * 110);
    configure(24'd300, WORD, 32'hffff_ffff, 4'd0);
    u_ring.send_settings();
    start = u_adc.next_index / 32;
    u_adc.add_burst(13, start + 2, 400);
    wait_index(32 * (start + 134));
    stop_stream();
    drain(20000);
    check_complete("reset_ring");
    check_counts("reset_ring", status);
    ring_reset_wrap();
  endtask

  // rst_ring_n after a multiple of 256 updates, which brings update_count
  // back to the value that both sides last applied. Until the next update
  // the settings are the cleared ones: burst A raises no event, and the
  // early chips of burst B pass without DC removal, which its record shows.
  task automatic ring_reset_wrap();
    logic [151:0] status;
    longint      start;

    // every field away from its cleared value, then updates up to 256
    configure(24'd300, WORD, 32'hffff_ffff, 4'd1);
    u_ring.send_settings();
    while ((u_ring.updates & 255) != 255)
      u_ring.send_settings_short();
    u_ring.send_settings();
    wait_adc(20);
    u_ring.read_status(status);
    $display("%0t ring reset wrap: %0d updates, update_count %0d, applied_count %0d, adc_pending %0d",
             $realtime, u_ring.updates, u_ring.update_count(status), u_ring.applied_count(status),
             u_ring.adc_pending(status));
    if (u_ring.updates != 256 || u_ring.dsp_pending(status) || u_ring.adc_pending(status))
      fail("ring reset wrap: 256 updates not all applied");

    // the ring alone
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    configure(24'd0, 16'd0, 32'd0, 4'd0);
    repeat (2)
      @(negedge clk_ring);
    rst_ring_n = 1'b1;
    wait_dsp(100);

    // burst A whole, burst B up to chip 8
    start = u_adc.next_index / 32;
    u_adc.burst_count = 0;
    u_adc.add_burst(11, start + 2, 400);
    u_adc.add_burst(20, start + 64, 400);
    start_stream();
    wait_index(32 * (start + 72));
    hold_stream();
    // frames already committed leave the lanes before the settings change
    wait_dsp(1200);
    configure(24'd300, WORD, 32'h0010_0000, 4'd0);
    u_ring.send_settings();
    wait_adc(20);
    release_stream();
    wait_index(32 * (start + 196));
    stop_stream();
    drain(20000);
    check_complete("ring reset wrap");
    check_counts("ring reset wrap", status);
  endtask

  // all four resets together
  task automatic run_reset_all();
    logic [151:0] status;
    longint      start;
    synthetic_setup(1, 32'hffff_ffff);
    u_adc.add_burst(4, 2, 400);
    start_stream();
    wait_index(32 * 20);
    for (int k = 0; k < 4; k++) begin
      wait_frame_position(8, 8);
      #(k * 2 * dsp_period + urand_real(0.0, dsp_period));
      rst_dsp_n = 1'b0;
      rst_adc_n = 1'b0;
      rst_sys_n = 1'b0;
      rst_ring_n = 1'b0;
      model_dsp_reset();
      u_model.mark_forbidden();
      configure(24'd0, 16'd0, 32'd0, 4'd0);
      u_adc.streaming = 1'b0;
      fork
        begin
          wait_dsp(4);
          #(urand_real(0.5, dsp_period - 0.5));
          rst_dsp_n = 1'b1;
        end
        begin
          #(2 * ADC_PERIOD + urand_real(0.5, 10.0));
          rst_adc_n = 1'b1;
        end
        begin
          #(2 * SYS_PERIOD + urand_real(0.5, 5.0));
          rst_sys_n = 1'b1;
        end
        begin
          #(2 * RING_FAST + urand_real(0.5, 5.0));
          rst_ring_n = 1'b1;
        end
      join
      // the input FIFO's clear handshake completes before the first sample
      wait_adc(16);
      u_adc.streaming = 1'b1;
      wait_dsp(urand(300, 1500));
      u_ring.read_status(status);
      if (u_ring.event_drops(status) != 0 || u_ring.frames_dropped(status) != 0)
        fail("status not cleared by the resets");
    end
    stop_stream();
    configure(24'd300, WORD, 32'hffff_ffff, 4'd0);
    load_filter(1, 8192);
    u_ring.send_settings();
    u_adc.burst_count = 0;
    start = u_adc.next_index / 32;
    u_adc.add_burst(15, start + 3, 400);
    u_adc.add_burst(26, start + 8, 400);
    start_stream();
    wait_index(32 * (start + 140));
    stop_stream();
    drain(20000);
    check_complete("reset_all");
    check_counts("reset_all", status);
  endtask

  //--------------------------------------------------------------------------

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1'b1;
    take_records();
    total = errors + u_sink.errors + u_ring.errors;
    $display("%s: %0d records received, %0d raised by the model, %0d clk_dsp cycles, %0d ring statuses",
             test_name, record_log.size(), u_model.records_raised, dsp_cycles, u_ring.statuses);
    $display("%s: drop flag: %0d records judged, %0d undecided (drop within the detector window of the write)",
             test_name, flags_judged, flags_undecided);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin
    rst_dsp_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_sys_n = 1'b1;
    rst_ring_n = 1'b1;
    idle_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    armed = 1'b0;
    dsp_cycles = 0;
    last_commit_cycle = 0;
    drops_base = 0;
    event_drops_expected = 0;
    drops_allowed = 1'b0;
    records_dropped = 0;
    write_floor = 0;
    flags_judged = 0;
    flags_undecided = 0;
    sweep_reads = 0;
    finishing = 1'b0;
    verbose = 1'b0;
    watchdog_ns = 30_000_000.0;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", dsp_period))
      dsp_period = 7.143;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    void'($urandom(seed));
    $display("test %s, clk_dsp %0.3f ns, seed %0d", test_name, dsp_period, seed);
    // the bench modules set their defaults at time 0
    #1;
    case (test_name)
      "workload": run_workload();
      "preamble": run_preamble();
      "stop_restart": run_stop_restart();
      "idle": run_idle();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "restart": run_restart();
      "drop_flag": run_drop_flag();
      "drop_write": run_drop_write();
      "reset_dsp": run_reset_dsp();
      "reset_adc": run_reset_adc();
      "reset_sys": run_reset_sys();
      "reset_ring": run_reset_ring();
      "reset_all": run_reset_all();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
