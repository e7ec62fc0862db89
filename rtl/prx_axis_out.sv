// AXI4-Stream master for event records, fed by the event FIFO read side.
module prx_axis_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [63:0] fifo_data,

  output logic [63:0] evt_tdata,
  output logic        evt_tvalid,
  input  logic        evt_tready
);

  // An offered record stays until it is accepted, even when the write side
  // clears the FIFO behind it.
  assign fifo_ready = !evt_tvalid || evt_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_tvalid <= 1'b0;
    end else if (fifo_ready) begin
      evt_tvalid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      evt_tdata <= fifo_data;
    end
  end

endmodule
