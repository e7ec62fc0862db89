// Reset synchronizers, the clk_adc stop detector and the idle handshake.
//
// A toggle flop on clk_adc is watched from clk_dsp. When it has not moved for
// 24 cycles, capture and the input FIFO's write side are held in reset until
// it moves again. The idle handshake acknowledges once idle_req has been high
// for 32 cycles, so that a stop which began before it has been seen, and once
// the frame input, the channelizer, the correlator and the events unit are
// empty.
module prx_clock_reset (
  input  logic clk_dsp,
  input  logic rst_dsp_n,
  input  logic clk_adc,
  input  logic rst_adc_n,
  input  logic clk_sys,
  input  logic rst_sys_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic test_mode,

  // synchronized resets
  output logic dsp_rst_n,
  output logic adc_rst_n,
  output logic capture_rst_n,
  output logic sys_rst_n,
  output logic ring_rst_n,

  // stop detector and partial-frame drop
  output logic adc_stopped,
  output logic drop_request,

  // idle handshake
  input  logic idle_req,
  output logic idle_ack,
  input  logic frame_idle,
  input  logic chan_busy,
  input  logic corr_busy,
  input  logic events_idle
);

  localparam int STOP_CYCLES = 24;
  localparam int IDLE_CYCLES = 32;

  // reset synchronizers
  prx_reset_sync u_sync_reset_dsp (
    .clk(clk_dsp), .rst_in_n(rst_dsp_n), .test_mode(test_mode), .rst_out_n(dsp_rst_n)
  );
  prx_reset_sync u_sync_reset_adc (
    .clk(clk_adc), .rst_in_n(rst_adc_n), .test_mode(test_mode), .rst_out_n(adc_rst_n)
  );
  prx_reset_sync u_sync_reset_sys (
    .clk(clk_sys), .rst_in_n(rst_sys_n), .test_mode(test_mode), .rst_out_n(sys_rst_n)
  );
  prx_reset_sync u_sync_reset_ring (
    .clk(clk_ring), .rst_in_n(rst_ring_n), .test_mode(test_mode), .rst_out_n(ring_rst_n)
  );

  // The stop detector asserts the capture reset asynchronously, because
  // clk_adc is not running when it fires. Scan keeps the port alone in charge.
  logic capture_reset_in_n;

  assign capture_reset_in_n = rst_adc_n & (test_mode | ~adc_stopped);

  prx_reset_sync u_sync_reset_capture (
    .clk(clk_adc), .rst_in_n(capture_reset_in_n), .test_mode(test_mode), .rst_out_n(capture_rst_n)
  );

  // clk_adc toggle
  logic adc_toggle;

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_toggle <= 1'b0;
    end else begin
      adc_toggle <= ~adc_toggle;
    end
  end

  // stop detector
  logic       adc_toggle_seen;
  logic       adc_toggle_last;
  logic [4:0] quiet_cycles;

  prx_sync u_sync_adc_toggle (
    .clk(clk_dsp), .rst_n(dsp_rst_n), .d(adc_toggle), .q(adc_toggle_seen)
  );

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      adc_toggle_last <= 1'b0;
      quiet_cycles    <= '0;
      adc_stopped     <= 1'b0;
    end else begin
      adc_toggle_last <= adc_toggle_seen;
      if (adc_toggle_seen != adc_toggle_last) begin
        quiet_cycles <= '0;
        adc_stopped  <= 1'b0;
      end else if (quiet_cycles == 5'(STOP_CYCLES - 1)) begin
        adc_stopped <= 1'b1;
      end else begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
    end
  end

  // idle handshake
  logic       idle_request;
  logic [5:0] idle_cycles;
  logic       idle_settled;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      idle_request <= 1'b0;
      idle_cycles  <= '0;
    end else begin
      idle_request <= idle_req;
      if (!idle_request) begin
        idle_cycles <= '0;
      end else if (!idle_settled) begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

  assign idle_settled = idle_cycles == 6'(IDLE_CYCLES);
  assign drop_request = idle_request | adc_stopped;

  // The port itself gates the acknowledge, so that it falls one cycle after
  // idle_req falls.
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      idle_ack <= 1'b0;
    end else begin
      idle_ack <= idle_req && idle_request && idle_settled && frame_idle && !chan_busy && !corr_busy && events_idle;
    end
  end

endmodule
