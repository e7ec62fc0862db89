// Single-port SRAM with a registered read port. A read issued in cycle t
// gives read_data in cycle t+2. The output register loads every cycle and
// sits at the macro's pins, because the macro read leaves about 1.2 ns of the
// clk_dsp period for the wire and the setup.
module prx_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 64,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask,
  output logic [BITS-1:0]         read_data
);

  logic [BITS-1:0] macro_dout;

  // macro by size
  generate
    if (WORDS == 256 && BITS == 16) begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1),
        .A_DOUT(macro_dout), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR('0),
        .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else if (WORDS == 256 && BITS == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1),
        .A_DOUT(macro_dout), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR('0),
        .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1),
        .A_DOUT(macro_dout), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR('0),
        .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end else begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1),
        .A_DOUT(macro_dout), .A_BM(write_mask),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR('0),
        .A_BIST_DIN('0), .A_BIST_BM('0)
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
