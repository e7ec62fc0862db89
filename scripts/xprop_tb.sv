`timescale 1ns/1ps
// Four-state reset check of porthole_rx, for the RTL and for a netlist.
module xprop_tb;

  // clocks
  // The four domains start at unrelated phases, as they do on the chip.
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #1.3;
    forever #3.5715 clk_dsp = ~clk_dsp;
  end

  initial begin
    #7.9;
    forever #31.25 clk_adc = ~clk_adc;
  end

  initial begin
    #4.4;
    forever #10.0 clk_sys = ~clk_sys;
  end

  initial begin
    #17.0;
    forever #50.0 clk_ring = ~clk_ring;
  end

  // ports
  logic        rst_dsp_n = 1'b1;
  logic        rst_adc_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [23:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        idle_req = 1'b0;
  logic        idle_ack;
  logic [63:0] evt_tdata;
  logic        evt_tvalid;
  logic        evt_tready = 1'b0;
  logic        ring_din = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_dout;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  porthole_rx dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .clk_adc(clk_adc),
    .rst_adc_n(rst_adc_n),
    .clk_sys(clk_sys),
    .rst_sys_n(rst_sys_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .idle_req(idle_req),
    .idle_ack(idle_ack),
    .evt_tdata(evt_tdata),
    .evt_tvalid(evt_tvalid),
    .evt_tready(evt_tready),
    .ring_din(ring_din),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run length
  int cycles = 3000;
  bit dsp_done = 1'b0;
  bit dsp_released = 1'b0;
  bit adc_released = 1'b0;
  bit sys_released = 1'b0;
  bit ring_released = 1'b0;

  // Every flop starts at X and the design runs two clk_ring cycles like
  // that. Then all four resets are asserted at once, and each is released
  // after its minimum number of rising edges of its own clock.
  realtime assert_time = 200.0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(assert_time);
    $display("xprop: before the resets idle_ack=%b evt_tvalid=%b ring_dout=%b", idle_ack, evt_tvalid, ring_dout);
    rst_dsp_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_sys_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("xprop: resets asserted at %0.3f ns", $realtime);
  end

  initial begin
    #(assert_time);
    repeat (4) @(posedge clk_dsp);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    dsp_released = 1'b1;
  end

  initial begin
    #(assert_time);
    repeat (2) @(posedge clk_adc);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    adc_released = 1'b1;
  end

  initial begin
    #(assert_time);
    repeat (2) @(posedge clk_sys);
    @(negedge clk_sys);
    rst_sys_n = 1'b1;
    sys_released = 1'b1;
  end

  initial begin
    #(assert_time);
    repeat (2) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_released = 1'b1;
    $display("xprop: rst_ring_n released at %0.3f ns", $realtime);
  end

  // ADC samples
  logic [31:0] adc_lfsr = 32'h1234_5679;

  always @(negedge clk_adc) begin
    if (adc_released) begin
      adc_lfsr <= {adc_lfsr[30:0], adc_lfsr[31] ^ adc_lfsr[21] ^ adc_lfsr[1] ^ adc_lfsr[0]};
      adc_data <= adc_lfsr[23:0];
      adc_valid <= 1'b1;
    end
  end

  // ready with gaps
  logic [15:0] ready_lfsr = 16'hace1;

  always @(negedge clk_sys) begin
    if (sys_released) begin
      ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      evt_tready <= ready_lfsr[0] | ready_lfsr[1];
    end
  end

  // Ring: a read-only update that captures the status, whose 152 bits are
  // then shifted out through ring_dout.
  initial begin
    wait (ring_released);
    repeat (4) @(negedge clk_ring);
    for (int bit_index = 0; bit_index < 152; bit_index++) begin
      ring_din = (bit_index == 0);
      @(negedge clk_ring);
    end
    ring_din = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
  end

  // Idle handshake after the pipeline has run for a while
  int dsp_cycle = 0;

  always @(negedge clk_dsp) begin
    if (dsp_released) begin
      dsp_cycle <= dsp_cycle + 1;
      idle_req <= dsp_cycle >= cycles / 2 && dsp_cycle < cycles / 2 + cycles / 4;
    end
  end

  // checks
  // Each output is sampled on its own clock's rising edge, from the release
  // of its own reset to the end of the run.
  int x_idle_ack = 0;
  int x_evt_tvalid = 0;
  int x_evt_tdata = 0;
  int x_ring_dout = 0;
  int n_idle_ack = 0;
  int n_evt_tvalid = 0;
  int n_ring_dout = 0;
  int high_idle_ack = 0;
  int high_evt_tvalid = 0;
  int high_ring_dout = 0;
  realtime first_x = -1.0;

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  task automatic note_x(input string name, input logic value);
    if (first_x < 0.0) begin
      first_x = $realtime;
    end
    if (x_idle_ack + x_evt_tvalid + x_evt_tdata + x_ring_dout <= 10) begin
      $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk_dsp) begin
    if (dsp_released && !dsp_done) begin
      n_idle_ack++;
      high_idle_ack += (idle_ack === 1'b1);
      if (unknown(idle_ack)) begin
        x_idle_ack++;
        note_x("idle_ack", idle_ack);
      end
    end
  end

  always @(posedge clk_sys) begin
    if (sys_released && !dsp_done) begin
      n_evt_tvalid++;
      high_evt_tvalid += (evt_tvalid === 1'b1);
      if (unknown(evt_tvalid)) begin
        x_evt_tvalid++;
        note_x("evt_tvalid", evt_tvalid);
      end
      if (evt_tvalid === 1'b1 && $isunknown(evt_tdata)) begin
        x_evt_tdata++;
        note_x("evt_tdata", 1'bx);
      end
    end
  end

  always @(posedge clk_ring) begin
    if (ring_released && !dsp_done) begin
      n_ring_dout++;
      high_ring_dout += (ring_dout === 1'b1);
      if (unknown(ring_dout)) begin
        x_ring_dout++;
        note_x("ring_dout", ring_dout);
      end
    end
  end

  // verdict
  initial begin
    wait (dsp_released && adc_released && sys_released && ring_released);
    repeat (cycles) @(posedge clk_dsp);
    dsp_done = 1'b1;
    $display("xprop: %-10s %6d samples, %6d high, %6d X or Z", "idle_ack", n_idle_ack, high_idle_ack, x_idle_ack);
    $display("xprop: %-10s %6d samples, %6d high, %6d X or Z", "evt_tvalid", n_evt_tvalid, high_evt_tvalid, x_evt_tvalid);
    $display("xprop: %-10s %6d samples, %6d with X data", "evt_tdata", high_evt_tvalid, x_evt_tdata);
    $display("xprop: %-10s %6d samples, %6d high, %6d X or Z", "ring_dout", n_ring_dout, high_ring_dout, x_ring_dout);
    if (x_idle_ack + x_evt_tvalid + x_evt_tdata + x_ring_dout == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL first X at %0.3f ns", first_x);
    end
    $finish;
  end

endmodule
