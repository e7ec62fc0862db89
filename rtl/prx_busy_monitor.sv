// Longest high period of each stage's active flag, for frame_cycles.
module prx_busy_monitor #(
  parameter int STAGES = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STAGES-1:0] stage_active,
  output logic [8:0]        frame_cycles
);

  localparam logic [8:0] COUNT_LIMIT = 9'h1ff;

  logic [8:0] period  [STAGES];
  logic [8:0] longest [STAGES];

  // per-stage period and maximum
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [8:0] period_next;

    assign period_next = (period[stage] == COUNT_LIMIT) ? COUNT_LIMIT : period[stage] + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        period[stage]  <= '0;
        longest[stage] <= '0;
      end else if (stage_active[stage]) begin
        period[stage] <= period_next;
        if (period_next > longest[stage]) begin
          longest[stage] <= period_next;
        end
      end else begin
        period[stage] <= '0;
      end
    end
  end

  // maximum over the stages
  // One stage is compared per cycle, which keeps the path short. The status
  // is a few cycles late at most.
  localparam int SELECT_BITS = $clog2(STAGES);

  logic [SELECT_BITS-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select       <= '0;
      frame_cycles <= '0;
    end else begin
      select <= (select == SELECT_BITS'(STAGES - 1)) ? '0 : select + 1'b1;
      if (longest[select] > frame_cycles) begin
        frame_cycles <= longest[select];
      end
    end
  end

endmodule
