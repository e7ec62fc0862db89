// Dual-clock FIFO with Gray pointers and a clear handshake between its sides.
//
// A reset of one side raises its clear request, which stays up until the
// other side has cleared its own pointer and acknowledged. The requesting side
// then clears its pointer and drops the request, and the acknowledge falls in
// turn. A side is blocked while any request or acknowledge of the exchange is
// up, so either clock may stop at any point and the exchange resumes with it.
module prx_async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_blocked,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_blocked
);

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_binary_next;

  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic write_request_seen;
  logic write_acknowledge_seen;
  logic read_request_seen;
  logic read_acknowledge_seen;

  logic [WIDTH-1:0] storage [DEPTH];

  // crossings
  prx_sync u_sync_read_request (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_request), .q(read_request_seen)
  );
  prx_sync u_sync_read_acknowledge (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_acknowledge), .q(read_acknowledge_seen)
  );
  prx_sync u_sync_write_request (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_request), .q(write_request_seen)
  );
  prx_sync u_sync_write_acknowledge (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_acknowledge), .q(write_acknowledge_seen)
  );

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_pointer
    prx_sync u_sync_read_pointer (
      .clk(write_clk), .rst_n(write_rst_n), .d(read_gray[i]), .q(read_gray_seen[i])
    );
    prx_sync u_sync_write_pointer (
      .clk(read_clk), .rst_n(read_rst_n), .d(write_gray[i]), .q(write_gray_seen[i])
    );
  end

  // write side handshake
  logic       write_clear;
  logic [1:0] write_request_hold;
  logic [1:0] write_answer_delay;
  logic       write_push;
  logic       write_full;

  assign write_clear = read_request_seen | (write_request & read_acknowledge_seen);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_request      <= 1'b1;
      write_request_hold <= '0;
    end else if (write_request && read_acknowledge_seen) begin
      // the cleared pointer settles for two cycles before the request drops
      if (write_request_hold == 2'd2) begin
        write_request <= 1'b0;
      end
      write_request_hold <= write_request_hold + 2'd1;
    end else begin
      write_request_hold <= '0;
    end
  end

  // The acknowledge follows the pointer clear by two cycles, so that the
  // other side sees the cleared pointer no later than the acknowledge.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_answer_delay <= '0;
      write_acknowledge  <= 1'b0;
    end else begin
      write_answer_delay <= {write_answer_delay[0] & read_request_seen, read_request_seen};
      write_acknowledge  <= write_answer_delay[1] & read_request_seen;
    end
  end

  assign write_blocked = write_request | write_acknowledge | read_request_seen | read_acknowledge_seen;
  assign write_full    = write_gray == {~read_gray_seen[ADDRESS_BITS:ADDRESS_BITS-1],
                                        read_gray_seen[ADDRESS_BITS-2:0]};
  assign write_ready   = !write_blocked && !write_full;
  assign write_push    = write_valid && write_ready;

  // write pointer
  // The pointers have no reset. They are cleared by the handshake while the
  // other side ignores them, so an asynchronous reset never makes a pointer
  // jump under the other side's synchronizer.
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one clock gate per word
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clk;

    prx_clock_gate u_clock_gate (
      .clk(write_clk),
      .enable(write_push && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [WIDTH-1:0] word_data;

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;
  end

  // read side handshake
  logic       read_clear;
  logic [1:0] read_request_hold;
  logic [1:0] read_answer_delay;
  logic       read_pop;
  logic       read_empty;

  assign read_clear = write_request_seen | (read_request & write_acknowledge_seen);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_request      <= 1'b1;
      read_request_hold <= '0;
    end else if (read_request && write_acknowledge_seen) begin
      if (read_request_hold == 2'd2) begin
        read_request <= 1'b0;
      end
      read_request_hold <= read_request_hold + 2'd1;
    end else begin
      read_request_hold <= '0;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_answer_delay <= '0;
      read_acknowledge  <= 1'b0;
    end else begin
      read_answer_delay <= {read_answer_delay[0] & write_request_seen, write_request_seen};
      read_acknowledge  <= read_answer_delay[1] & write_request_seen;
    end
  end

  assign read_blocked = read_request | read_acknowledge | write_request_seen | write_acknowledge_seen;
  assign read_empty   = read_gray == write_gray_seen;
  assign read_valid   = !read_blocked && !read_empty;
  assign read_pop     = read_valid && read_ready;
  assign read_data    = storage[read_binary[ADDRESS_BITS-1:0]];

  // read pointer
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
