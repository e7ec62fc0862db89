// Staging buffer of one history bank: a small flip-flop FIFO.
module prx_crossbar_staging #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 28,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  assign head_valid = (count != '0);
  assign head_entry = entries[read_pointer];

endmodule
