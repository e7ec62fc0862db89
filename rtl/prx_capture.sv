// ADC capture: input register, DC removal, sample index and input FIFO writes.
//
// Every valid sample advances the 40-bit index, which only the adc port reset
// clears, so it keeps counting through the stop detector's reset. The DC-free
// sample goes into the input FIFO from the first index that is a multiple of
// 32 after a reset, a FIFO clear or a lost sample. Capture never pushes back,
// so a sample that finds the FIFO full is lost, which cannot happen while
// clk_dsp runs.
module prx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        index_rst_n,

  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  input  logic [3:0]  dc_shift,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_data,
  input  logic        fifo_blocked
);

  // input register and index
  logic [23:0] sample_data;
  logic        sample_valid;
  logic [39:0] sample_index;

  always_ff @(posedge clk) begin
    sample_data <= adc_data;
  end

  always_ff @(posedge clk or negedge index_rst_n) begin
    if (!index_rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_valid <= adc_valid;
      if (sample_valid) begin
        sample_index <= sample_index + 40'd1;
      end
    end
  end

  // DC removal
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic signed [28:0] estimate_i;
  logic signed [28:0] estimate_q;
  logic signed [11:0] output_i;
  logic signed [11:0] output_q;
  logic signed [28:0] estimate_i_next;
  logic signed [28:0] estimate_q_next;

  assign input_i = sample_data[23:12];
  assign input_q = sample_data[11:0];

  prx_dc_remove u_dc_remove_i (
    .sample(input_i),
    .estimate(estimate_i),
    .shift(dc_shift),
    .result(output_i),
    .estimate_next(estimate_i_next)
  );

  prx_dc_remove u_dc_remove_q (
    .sample(input_q),
    .estimate(estimate_q),
    .shift(dc_shift),
    .result(output_q),
    .estimate_next(estimate_q_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (sample_valid) begin
      estimate_i <= estimate_i_next;
      estimate_q <= estimate_q_next;
    end
  end

  // output register
  logic        result_valid;
  logic [39:0] result_index;
  logic [23:0] result_data;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      result_index <= sample_index;
      result_data  <= {output_i, output_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sample_valid;
    end
  end

  // frame alignment
  // After a reset, a FIFO clear or a lost sample the writes resume at the
  // next multiple of 32, so that the dsp side only sees whole frames.
  logic aligned;
  logic frame_start;

  assign frame_start = result_index[4:0] == 5'd0;
  assign fifo_valid  = result_valid && (aligned || frame_start) && !fifo_blocked;
  assign fifo_data   = {result_index, result_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (fifo_blocked) begin
      aligned <= 1'b0;
    end else if (fifo_valid) begin
      aligned <= fifo_ready;
    end
  end

endmodule
