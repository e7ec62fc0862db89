`timescale 1ns/1ps
// Scan shift of porthole_rx: every chain shifts a pattern from a file, and
// scan_out is written back for comparison.
module scan_shift_tb;

  // Shift clocks at 25 MHz, each domain at its own phase
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #2;
    forever #20 clk_dsp = ~clk_dsp;
  end

  initial begin
    #7;
    forever #20 clk_adc = ~clk_adc;
  end

  initial begin
    #12;
    forever #20 clk_sys = ~clk_sys;
  end

  initial begin
    #17;
    forever #20 clk_ring = ~clk_ring;
  end

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       idle_ack;
  logic [63:0] evt_tdata;
  logic       evt_tvalid;
  logic       ring_dout;

  // Shift mode: the resets are released and reach the flops directly.
  porthole_rx dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(1'b1),
    .clk_adc(clk_adc),
    .rst_adc_n(1'b1),
    .clk_sys(clk_sys),
    .rst_sys_n(1'b1),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .adc_data(24'd0),
    .adc_valid(1'b0),
    .idle_req(1'b0),
    .idle_ack(idle_ack),
    .evt_tdata(evt_tdata),
    .evt_tvalid(evt_tvalid),
    .evt_tready(1'b0),
    .ring_din(1'b0),
    .ring_update(1'b0),
    .ring_dout(ring_dout),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern and results
  localparam int MAX_CYCLES = 16384;
  logic [7:0] pattern [0:MAX_CYCLES-1];
  logic [7:0] response [0:MAX_CYCLES-1];
  int cycles = 0;
  string pattern_file;
  string response_file;
  logic [3:0] finished = '0;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN SIM ERROR: +pattern, +response and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern);
  end

  // One process a clock: on each falling edge scan_out is sampled and the
  // next scan_in bit is applied, so it is captured at the next rising edge.
  task automatic shift_domain(input int domain);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      case (domain)
        0: @(negedge clk_dsp);
        1: @(negedge clk_adc);
        2: @(negedge clk_sys);
        default: @(negedge clk_ring);
      endcase
      for (int chain = 0; chain < 8; chain++) begin
        if ((chain < 5 ? 0 : chain - 4) == domain) begin
          response[cycle][chain] = scan_out[chain];
          scan_in[chain] = pattern[cycle][chain];
        end
      end
    end
    finished[domain] = 1'b1;
  endtask

  initial begin
    #1;
    fork
      shift_domain(0);
      shift_domain(1);
      shift_domain(2);
      shift_domain(3);
    join
    $writememb(response_file, response, 0, cycles - 1);
    $display("scan shift: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
