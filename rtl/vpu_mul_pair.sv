// Partial products of one multiplier lane pair, reduced to a carry-save pair of rows.
module vpu_mul_pair (
  input  logic             whole,     // one 16x16 product, else two 8x8 products
  input  logic             dot,
  input  logic [15:0]      a,
  input  logic [15:0]      b,
  output logic [1:0][31:0] rows
);

  // MODES
  // A split DOT moves the high 8x8 product down to column 0 so that the two products add. A split MUL needs
  // only the low byte of each product, so the low product keeps columns 0 to 7 and its sum can never reach
  // the high product at column 16.
  logic split_dot;
  logic split_mul;

  assign split_dot = ~whole & dot;
  assign split_mul = ~whole & ~dot;

  // PARTIAL PRODUCTS
  // The arrays are signed Baugh-Wooley arrays. A bit that pairs one sign bit with a non-sign bit is inverted,
  // and a constant restores the sum modulo 2^32. Row 0 is zero in the columns of the constant and carries it.
  logic [15:0][31:0] partial;
  logic [31:0]       correction;

  assign correction[8:0]   = '0;
  assign correction[9]     = split_dot;
  assign correction[15:10] = '0;
  assign correction[16]    = whole | split_dot;
  assign correction[30:17] = {14{split_dot}};
  assign correction[31]    = whole | split_dot;

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar c = 0; c < 32; c++) begin : g_column
      localparam int J     = c - i;         // b bit that lands in column c
      localparam int MOVED = c - i + 16;    // the same for a high product moved down by 16
      logic natural;
      logic moved;

      if (J < 0 || J > 15) begin : g_no_natural
        assign natural = 1'b0;
      end else if (i < 8 && J < 8) begin : g_low
        assign natural = ((a[i] & b[J]) ^ (~whole & ((i == 7) != (J == 7)))) & (c < 8 || !split_mul);
      end else if (i >= 8 && J >= 8) begin : g_high
        assign natural = ((a[i] & b[J]) ^ ((i == 15) != (J == 15))) & ~split_dot & (c < 24 || !split_mul);
      end else begin : g_cross
        assign natural = ((a[i] & b[J]) ^ (i == 15 || J == 15)) & whole;
      end

      if (i >= 8 && MOVED >= 8 && MOVED <= 15) begin : g_moved
        assign moved = ((a[i] & b[MOVED]) ^ ((i == 15) != (MOVED == 15))) & split_dot;
      end else begin : g_no_moved
        assign moved = 1'b0;
      end

      if (i == 0) begin : g_correction
        assign partial[i][c] = natural | moved | correction[c];
      end else begin : g_plain
        assign partial[i][c] = natural | moved;
      end
    end
  end

  // COMPRESSION
  vpu_mul_csa #(
    .ROWS  (16),
    .KEEP  (2),
    .WIDTH (32)
  ) u_tree (
    .rows_in  (partial),
    .rows_out (rows)
  );

endmodule
