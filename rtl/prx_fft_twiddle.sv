// FFT twiddle factor w = round(32767 * exp(-2*pi*j*e/32)) as the multiplier
// operands of the butterfly: (wr, -wi) for the first phase, (wi, wr) for the
// second.
module prx_fft_twiddle (
  input  logic [3:0]  exponent,
  input  logic        second,
  output logic [15:0] w_1,
  output logic [15:0] w_2
);

  logic [47:0] factor;

  // {wr, wi, -wi}
  always_comb begin
    case (exponent)
      4'd0:    factor = 48'h7fff_0000_0000;
      4'd1:    factor = 48'h7d89_e707_18f9;
      4'd2:    factor = 48'h7641_cf05_30fb;
      4'd3:    factor = 48'h6a6d_b8e4_471c;
      4'd4:    factor = 48'h5a82_a57e_5a82;
      4'd5:    factor = 48'h471c_9593_6a6d;
      4'd6:    factor = 48'h30fb_89bf_7641;
      4'd7:    factor = 48'h18f9_8277_7d89;
      4'd8:    factor = 48'h0000_8001_7fff;
      4'd9:    factor = 48'he707_8277_7d89;
      4'd10:   factor = 48'hcf05_89bf_7641;
      4'd11:   factor = 48'hb8e4_9593_6a6d;
      4'd12:   factor = 48'ha57e_a57e_5a82;
      4'd13:   factor = 48'h9593_b8e4_471c;
      4'd14:   factor = 48'h89bf_cf05_30fb;
      default: factor = 48'h8277_e707_18f9;
    endcase
  end

  assign w_1 = second ? factor[31:16] : factor[47:32];
  assign w_2 = second ? factor[47:32] : factor[15:0];

endmodule
