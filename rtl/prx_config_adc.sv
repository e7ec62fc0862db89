// clk_adc side of the ring: takes dc_shift and reports its applied count.
//
// The applied count goes back to clk_ring through per-bit synchronizers, so
// it steps toward the last applied update one Gray step per cycle instead of
// jumping there.
module prx_config_adc (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] hold_dc_shift,
  input  logic [7:0] update_count_gray,
  input  logic       update_count_cleared,

  output logic [3:0] dc_shift,
  output logic [7:0] applied_gray
);

  logic       load;
  logic       copied;
  logic [7:0] target_gray;

  prx_update_tracker u_update_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .update_count_gray(update_count_gray),
    .update_count_cleared(update_count_cleared),
    .settled(),
    .load(load),
    .copied(copied),
    .reset_copy(),
    .finish(copied),
    .applied_gray(target_gray)
  );

  // shadow and applied value
  logic [3:0] shadow_dc_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dc_shift <= '0;
      dc_shift        <= '0;
    end else begin
      if (load) begin
        shadow_dc_shift <= hold_dc_shift;
      end
      if (copied) begin
        dc_shift <= shadow_dc_shift;
      end
    end
  end

  // stepped applied count
  logic [7:0] target_count;
  logic [7:0] stepped_count;
  logic [7:0] stepped_count_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      target_count[i] = ^(target_gray >> i);
    end
  end

  assign stepped_count_next = stepped_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped_count <= '0;
      applied_gray  <= '0;
    end else if (stepped_count != target_count) begin
      stepped_count <= stepped_count_next;
      applied_gray  <= stepped_count_next ^ (stepped_count_next >> 1);
    end
  end

endmodule
