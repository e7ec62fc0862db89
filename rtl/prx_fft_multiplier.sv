// Signed multiply-add in carry-save form. The outputs sum and carry add up to
// the TERMS products a[n] * b[n], plus addend_sum and addend_carry when ADDEND
// is set, modulo 2^OUT_BITS, and the caller finishes the addition in its next
// stage. Each b is radix-4 Booth coded, and a partial product carries its sign
// as an inverted top bit with one constant row paying back the offsets, so no
// row is sign extended.
module prx_fft_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter int TERMS = 1,
  parameter bit ADDEND = 1'b0,
  parameter int OUT_BITS = 32
) (
  input  logic [TERMS*A_BITS-1:0] a,
  input  logic [TERMS*B_BITS-1:0] b,
  input  logic [OUT_BITS-1:0]     addend_sum,
  input  logic [OUT_BITS-1:0]     addend_carry,
  output logic [OUT_BITS-1:0]     sum,
  output logic [OUT_BITS-1:0]     carry
);

  localparam int DIGITS = B_BITS / 2;
  localparam int ROWS = TERMS * DIGITS + 1 + (ADDEND ? 2 : 0);

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [OUT_BITS-1:0] offset();
    logic [OUT_BITS-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - ({{(OUT_BITS-1){1'b0}}, 1'b1} << (A_BITS + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [OUT_BITS-1:0] tree [0:LEVELS][0:ROWS-1];
  logic [DIGITS-1:0]   negate [0:TERMS-1];
  logic [1:0]          last_negate;

  // Booth digits and partial products
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [A_BITS-1:0] multiplicand;
    logic [B_BITS-1:0] multiplier;
    logic [A_BITS:0]   wide;

    assign multiplicand = a[term*A_BITS +: A_BITS];
    assign multiplier = b[term*B_BITS +: B_BITS];
    assign wide = {multiplicand[A_BITS-1], multiplicand};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                low;
      logic                one;
      logic                two;
      logic [A_BITS:0]     magnitude;
      logic [A_BITS:0]     product;
      logic [OUT_BITS-1:0] row;

      if (digit == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = multiplier[2*digit-1];
      end

      assign one = multiplier[2*digit] ^ low;
      assign two = (multiplier[2*digit+1] & ~multiplier[2*digit] & ~low) | (~multiplier[2*digit+1] & multiplier[2*digit] & low);
      assign negate[term][digit] = multiplier[2*digit+1];
      assign magnitude = one ? wide : (two ? {multiplicand, 1'b0} : '0);
      assign product = negate[term][digit] ? ~magnitude : magnitude;
      assign row = {{(OUT_BITS-A_BITS-1){1'b0}}, ~product[A_BITS], product[A_BITS-1:0]} << (2 * digit);

      if (digit == 0) begin : g_row_first
        assign tree[0][term*DIGITS+digit] = row;
      end else begin : g_row_next
        assign tree[0][term*DIGITS+digit] = row | ({{(OUT_BITS-1){1'b0}}, negate[term][digit-1]} << (2 * digit - 2));
      end
    end
  end

  // The negate bit of digit k rides in the free low bits of row k+1. Those of
  // the last digits go into the constant row, whose bits below A_BITS are zero.
  if (TERMS == 1) begin : g_last_single
    assign last_negate = {1'b0, negate[0][DIGITS-1]};
  end else begin : g_last_pair
    assign last_negate = {negate[0][DIGITS-1] & negate[1][DIGITS-1], negate[0][DIGITS-1] ^ negate[1][DIGITS-1]};
  end

  assign tree[0][TERMS*DIGITS] = offset() | ({{(OUT_BITS-2){1'b0}}, last_negate} << (2 * DIGITS - 2));

  if (ADDEND) begin : g_addend
    assign tree[0][TERMS*DIGITS+1] = addend_sum;
    assign tree[0][TERMS*DIGITS+2] = addend_carry;
  end

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_BITS-1:0] x;
      logic [OUT_BITS-1:0] y;
      logic [OUT_BITS-1:0] z;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
