// Event records from the correlator into the event FIFO.
//
// Every record is registered and written in the next cycle. The unit never
// holds back the correlator, so a stopped clk_sys cannot stall the pipeline.
// A record that finds the FIFO full or clearing is dropped and counted. The
// next record written after such a loss, or after a partial frame was
// dropped, carries the drop flag.
module prx_events (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [62:0] peak_record,
  input  logic        frame_dropped,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_data,

  output logic        events_idle,
  output logic [15:0] event_drops
);

  logic        record_valid;
  logic [62:0] record;
  logic        drop_pending;
  logic        record_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_ready   <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      peak_ready   <= 1'b1;
      record_valid <= peak_valid && peak_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid && peak_ready) begin
      record <= peak_record;
    end
  end

  // record = {channel, drop, index, metric}
  assign fifo_valid  = record_valid;
  assign fifo_data   = {record[62:58], drop_pending, record[57:0]};
  assign record_lost = record_valid && !fifo_ready;

  // A frame dropped in the cycle of a write flags the next record, not this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else if (record_lost || frame_dropped) begin
      drop_pending <= 1'b1;
    end else if (record_valid) begin
      drop_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_drops <= '0;
    end else if (record_lost && event_drops != 16'hffff) begin
      event_drops <= event_drops + 16'd1;
    end
  end

  assign events_idle = !record_valid;

endmodule
