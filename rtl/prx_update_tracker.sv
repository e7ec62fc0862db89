// Follows the ring's Gray-coded update count and times the copies of the
// holding registers into this domain.
//
// When the count or the ring's cleared flag differs from the applied one, or
// after a reset, the shadow registers are loaded and both are checked again
// four cycles later. If either moved, an update may have landed during the
// copy, so the copy repeats. Otherwise copied pulses, and the count and flag
// become the applied ones when the side reports finish. The first update
// after a ring reset changes the flag and one count bit on the same edge,
// which the check covers.
module prx_update_tracker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] update_count_gray,
  input  logic       update_count_cleared,

  output logic       settled,
  output logic       load,
  output logic       copied,
  output logic       reset_copy,
  input  logic       finish,
  output logic [7:0] applied_gray
);

  localparam logic [2:0] CHECK_DELAY = 3'd4;

  logic [7:0] count_seen;
  logic       cleared_seen;

  for (genvar i = 0; i < 8; i++) begin : g_count
    prx_sync u_sync_update_count (
      .clk(clk), .rst_n(rst_n), .d(update_count_gray[i]), .q(count_seen[i])
    );
  end

  prx_sync u_sync_update_count_cleared (
    .clk(clk), .rst_n(rst_n), .d(update_count_cleared), .q(cleared_seen)
  );

  // The synchronizers restart from zero with the reset, so nothing is
  // compared until they have filled.
  logic [1:0] settle_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_cycles <= '0;
    end else if (!settled) begin
      settle_cycles <= settle_cycles + 2'd1;
    end
  end

  assign settled = settle_cycles == 2'd3;

  // copy and check
  typedef enum logic [1:0] {
    WAIT_UPDATE,
    CHECK,
    APPLY
  } copy_state_t;

  copy_state_t copy_state;
  logic [7:0]  target_gray;
  logic        target_cleared;
  logic        applied_cleared;
  logic [2:0]  check_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state      <= WAIT_UPDATE;
      target_gray     <= '0;
      target_cleared  <= 1'b0;
      applied_gray    <= '0;
      applied_cleared <= 1'b0;
      check_cycles    <= '0;
      load            <= 1'b0;
      copied          <= 1'b0;
      reset_copy      <= 1'b1;
    end else begin
      load   <= 1'b0;
      copied <= 1'b0;
      case (copy_state)
        WAIT_UPDATE: begin
          if (settled && (reset_copy || count_seen != applied_gray || cleared_seen != applied_cleared)) begin
            target_gray    <= count_seen;
            target_cleared <= cleared_seen;
            load           <= 1'b1;
            check_cycles   <= '0;
            copy_state     <= CHECK;
          end
        end
        CHECK: begin
          if (check_cycles != CHECK_DELAY) begin
            check_cycles <= check_cycles + 3'd1;
          end else if (count_seen != target_gray || cleared_seen != target_cleared) begin
            target_gray    <= count_seen;
            target_cleared <= cleared_seen;
            load           <= 1'b1;
            check_cycles   <= '0;
            reset_copy     <= 1'b0;
          end else begin
            copied     <= 1'b1;
            copy_state <= APPLY;
          end
        end
        default: begin
          if (finish) begin
            applied_gray    <= target_gray;
            applied_cleared <= target_cleared;
            reset_copy      <= 1'b0;
            copy_state      <= WAIT_UPDATE;
          end
        end
      endcase
    end
  end

endmodule
