// Clock gates for the scan shift simulation, which the cells read from
// Liberty leave out.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
