// DC removal step for one rail: subtract the estimate, saturate, update.
module prx_dc_remove (
  input  logic signed [11:0] sample,
  input  logic signed [28:0] estimate,
  input  logic        [3:0]  shift,
  output logic signed [11:0] result,
  output logic signed [28:0] estimate_next
);

  logic signed [12:0] offset;
  logic signed [13:0] difference;
  logic signed [27:0] scaled;
  logic signed [27:0] step;

  assign offset     = 13'(estimate >>> 16);
  assign difference = 14'(sample) - 14'(offset);

  // saturate to 12 bits
  always_comb begin
    if (difference > 14'sd2047) begin
      result = 12'sd2047;
    end else if (difference < -14'sd2048) begin
      result = -12'sd2048;
    end else begin
      result = difference[11:0];
    end
  end

  assign scaled = {result, 16'd0};
  assign step   = scaled >>> shift;

  assign estimate_next = (shift == 4'd0) ? 29'sd0 : estimate + 29'(step);

endmodule
