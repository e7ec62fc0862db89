`timescale 1ns/1ps
// AXI4-Stream sink for event records, with the port rules checked.
module prx_tb_sink (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic [63:0] evt_tdata,
  input  logic        evt_tvalid,
  output logic        evt_tready
);

  // ready pattern
  bit          armed;
  bit          hold_low;
  int          ready_percent;

  // accepted records
  logic [63:0] received [$];
  realtime     received_time [$];
  int          accepted;
  event        record_in;

  // port monitor
  bit          offer;
  logic [63:0] offer_data;
  bit          stalled;
  logic [63:0] stalled_data;
  bit          reset_since;
  int          edges_since_reset;
  int          errors;

  initial begin
    evt_tready = 1'b0;
    armed = 1'b0;
    hold_low = 1'b0;
    ready_percent = 100;
    accepted = 0;
    offer = 1'b0;
    offer_data = '0;
    stalled = 1'b0;
    stalled_data = '0;
    reset_since = 1'b0;
    edges_since_reset = 0;
    errors = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t sink: %s", $realtime, text);
  endtask

  // evt_tvalid clears as soon as rst_sys_n asserts
  always @(negedge rst_sys_n) begin
    reset_since = 1'b1;
    edges_since_reset = 0;
    offer = 1'b0;
    stalled = 1'b0;
    #0.2;
    if (armed && evt_tvalid)
      fail("evt_tvalid high 0.2 ns after rst_sys_n asserted");
  end

  // a transfer happens on the rising edge when both were high before it
  always @(posedge clk_sys) begin
    if (rst_sys_n && edges_since_reset < 1000)
      edges_since_reset++;
    if (offer && rst_sys_n && armed) begin
      received.push_back(offer_data);
      received_time.push_back($realtime);
      accepted++;
      -> record_in;
    end
    offer = 1'b0;
  end

  // sample the outputs and drive ready on the falling edge
  always @(negedge clk_sys) begin
    if (armed) begin
      // the logic behind the port stays in reset for two edges after release
      if ((!rst_sys_n || edges_since_reset < 2) && evt_tvalid)
        fail("evt_tvalid high while the clk_sys side is in reset");
      if (stalled && !reset_since && rst_sys_n) begin
        if (!evt_tvalid)
          fail($sformatf("evt_tvalid fell before the record %h was accepted", stalled_data));
        else if (evt_tdata != stalled_data)
          fail($sformatf("evt_tdata changed from %h to %h while evt_tready was low",
                         stalled_data, evt_tdata));
      end
    end
    if (hold_low)
      evt_tready = 1'b0;
    else if (ready_percent >= 100)
      evt_tready = 1'b1;
    else
      evt_tready = ($urandom % 100) < ready_percent;
    reset_since = !rst_sys_n;
    stalled = evt_tvalid && !evt_tready && rst_sys_n;
    stalled_data = evt_tdata;
    offer = evt_tvalid && evt_tready && rst_sys_n;
    offer_data = evt_tdata;
  end

endmodule
