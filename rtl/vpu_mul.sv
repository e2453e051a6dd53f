// Multiplier stages EX1 and EX2: lane pair partial products, their sums and the carry-propagate adders.
module vpu_mul
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // OPERAND REGISTERS
  input  logic        op_valid,       // MUL or DOT group
  input  logic        op_dot,
  input  logic        op_whole,       // 16-bit elements
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_sum,
  input  logic [63:0] op_a,
  input  logic [63:0] op_b,

  // EX1 REGISTERS
  output logic        ex1_start,      // first group of a DOT command

  // EX2 REGISTERS
  output logic        ex2_valid,
  output logic        ex2_dot,
  output logic        ex2_last,
  output logic        ex2_sum,
  output logic [63:0] ex2_words       // lane results, or the group's two DOT words
);

  typedef struct packed {
    logic dot;
    logic whole;
    logic first;
    logic last;
    logic sum;
  } mode_t;

  mode_t op_mode;

  assign op_mode.dot   = op_dot;
  assign op_mode.whole = op_whole;
  assign op_mode.first = op_first;
  assign op_mode.last  = op_last;
  assign op_mode.sum   = op_sum;

  // EX1
  logic                  ex1_valid;
  mode_t                 ex1_mode;
  logic [3:0][1:0][31:0] ex1_rows;   // sum and carry rows of each lane pair

  if (MUL_LANES == 8) begin : g_one_pass
    logic                  ex1_clk;
    logic [3:0][1:0][31:0] pair_rows;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      vpu_mul_pair u_pair (
        .whole (op_mode.whole),
        .dot   (op_mode.dot),
        .a     (op_a[16*p +: 16]),
        .b     (op_b[16*p +: 16]),
        .rows  (pair_rows[p])
      );
    end

    vpu_clock_gate u_cg_ex1 (
      .clk     (clk),
      .en      (op_valid | ~rst_n),
      .test_en (scan_en),
      .gclk    (ex1_clk)
    );

    always_ff @(posedge ex1_clk) begin
      ex1_rows <= pair_rows;
      ex1_mode <= op_mode;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ex1_valid <= 1'b0;
      end else begin
        ex1_valid <= op_valid;
      end
    end
  end else begin : g_two_pass
    // Two lane pairs serve lanes 0 to 3 in the first pass and lanes 4 to 7 in the second. The upper operand
    // halves are held for the second pass, because the operand registers take a new group at every edge.
    logic                  first_clk;
    logic                  second_clk;
    logic                  pass_valid;      // second pass due
    mode_t                 pass_mode;
    logic [31:0]           pass_a;
    logic [31:0]           pass_b;
    logic                  pair_whole;
    logic                  pair_dot;
    logic [31:0]           pair_a;
    logic [31:0]           pair_b;
    logic [1:0][1:0][31:0] pair_rows;
    logic [1:0][1:0][31:0] first_rows;
    logic [1:0][1:0][31:0] second_rows;

    assign pair_whole = pass_valid ? pass_mode.whole : op_mode.whole;
    assign pair_dot   = pass_valid ? pass_mode.dot : op_mode.dot;
    assign pair_a     = pass_valid ? pass_a : op_a[31:0];
    assign pair_b     = pass_valid ? pass_b : op_b[31:0];

    for (genvar p = 0; p < 2; p++) begin : g_pair
      vpu_mul_pair u_pair (
        .whole (pair_whole),
        .dot   (pair_dot),
        .a     (pair_a[16*p +: 16]),
        .b     (pair_b[16*p +: 16]),
        .rows  (pair_rows[p])
      );
    end

    vpu_clock_gate u_cg_first (
      .clk     (clk),
      .en      (op_valid | ~rst_n),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    vpu_clock_gate u_cg_second (
      .clk     (clk),
      .en      (pass_valid | ~rst_n),
      .test_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_rows <= pair_rows;
      pass_mode  <= op_mode;
      pass_a     <= op_a[63:32];
      pass_b     <= op_b[63:32];
    end

    always_ff @(posedge second_clk) begin
      second_rows <= pair_rows;
      ex1_mode    <= pass_mode;
    end

    assign ex1_rows = {second_rows, first_rows};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_valid <= 1'b0;
        ex1_valid  <= 1'b0;
      end else begin
        pass_valid <= op_valid;
        ex1_valid  <= pass_valid;
      end
    end

    // Issue spaces MUL and DOT groups by two cycles, so the pairs are free for the second pass.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(op_valid && pass_valid));
      end
    end
  end

  // DOT START
  assign ex1_start = ex1_valid & ex1_mode.dot & ex1_mode.first;

  // EX2: MUL LANES
  // A 16-bit product is the low half of its pair. Split products sit at columns 0 and 16.
  logic [1:0][63:0] lane_rows;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    for (genvar r = 0; r < 2; r++) begin : g_row
      assign lane_rows[r][16*p +: 16] = ex1_mode.whole ? ex1_rows[p][r][15:0]
                                                       : {ex1_rows[p][r][23:16], ex1_rows[p][r][7:0]};
    end
  end

  // EX2: DOT WORDS
  logic [1:0][1:0][31:0] word_sums;

  for (genvar k = 0; k < 2; k++) begin : g_word
    vpu_mul_csa #(
      .ROWS  (4),
      .KEEP  (2),
      .WIDTH (32)
    ) u_csa (
      .rows_in  ({ex1_rows[2*k+1], ex1_rows[2*k]}),
      .rows_out (word_sums[k])
    );
  end

  // EX2: CARRY-PROPAGATE ADDERS
  // 8-bit MUL stops the carry at every byte and 16-bit MUL at every half word. A spacer bit between bytes
  // passes the carry inside a segment and stops it at a cut.
  logic [63:0] sums;
  logic [63:0] carries;
  logic [3:1]  cut;
  logic [63:0] words;

  assign sums    = ex1_mode.dot ? {word_sums[1][0], word_sums[0][0]} : lane_rows[0];
  assign carries = ex1_mode.dot ? {word_sums[1][1], word_sums[0][1]} : lane_rows[1];
  assign cut[1]  = ~ex1_mode.dot & ~ex1_mode.whole;
  assign cut[2]  = ~ex1_mode.dot;
  assign cut[3]  = ~ex1_mode.dot & ~ex1_mode.whole;

  for (genvar k = 0; k < 2; k++) begin : g_adder
    logic [31:0] x;
    logic [31:0] y;
    logic [34:0] spread_x;
    logic [34:0] spread_y;
    // verilator lint_off UNUSEDSIGNAL
    logic [34:0] spread_sum;      // spacer bits unused
    // verilator lint_on UNUSEDSIGNAL

    assign x = sums[32*k +: 32];
    assign y = carries[32*k +: 32];

    assign spread_x   = {x[31:24], ~cut[3], x[23:16], ~cut[2], x[15:8], ~cut[1], x[7:0]};
    assign spread_y   = {y[31:24], 1'b0, y[23:16], 1'b0, y[15:8], 1'b0, y[7:0]};
    assign spread_sum = spread_x + spread_y;

    assign words[32*k +: 32] = {spread_sum[34:27], spread_sum[25:18], spread_sum[16:9], spread_sum[7:0]};
  end

  // EX2 REGISTERS
  logic ex2_clk;

  vpu_clock_gate u_cg_ex2 (
    .clk     (clk),
    .en      (ex1_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (ex2_clk)
  );

  always_ff @(posedge ex2_clk) begin
    ex2_dot   <= ex1_mode.dot;
    ex2_last  <= ex1_mode.last;
    ex2_sum   <= ex1_mode.sum;
    ex2_words <= words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex2_valid <= 1'b0;
    end else begin
      ex2_valid <= ex1_valid;
    end
  end

endmodule
