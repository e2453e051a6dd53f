// Multiplier stage EX3: the two DOT accumulators and the slice's sum of its words.
module vpu_dot_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MULTIPLIER REGISTERS
  input  logic        ex1_start,        // first DOT group of a command, one stage behind
  input  logic        ex2_valid,
  input  logic        ex2_dot,
  input  logic        ex2_last,
  input  logic        ex2_sum,
  input  logic [63:0] ex2_words,

  // RESULT REGISTER
  output logic        result_write,     // the result register takes result at this edge
  output logic [63:0] result
);

  // ACCUMULATE
  // The accumulators are cleared at the edge before the first group of a command reaches them, so that the
  // adders take them without a select.
  logic             acc_clk;
  logic [1:0][31:0] acc;
  logic [1:0][31:0] acc_next;

  for (genvar k = 0; k < 2; k++) begin : g_word
    assign acc_next[k] = ex2_words[32*k +: 32] + acc[k];
  end

  vpu_clock_gate u_cg_acc (
    .clk     (clk),
    .en      ((ex2_valid & ex2_dot) | ex1_start | ~rst_n),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (ex1_start) begin
      acc <= '0;
    end else begin
      acc <= acc_next;
    end
  end

  // SUM OF BOTH WORDS
  logic [1:0][31:0] total_rows;
  logic [31:0]      total;

  vpu_mul_csa #(
    .ROWS  (4),
    .KEEP  (2),
    .WIDTH (32)
  ) u_total (
    .rows_in  ({acc[1], ex2_words[63:32], acc[0], ex2_words[31:0]}),
    .rows_out (total_rows)
  );

  assign total = total_rows[0] + total_rows[1];

  // OUTPUT
  // Only MUL groups and the last DOT group of a command write. With the sum flag the upper word is zero.
  assign result_write = ex2_valid & (~ex2_dot | ex2_last);
  assign result       = ~ex2_dot ? ex2_words : ex2_sum ? {32'd0, total} : acc_next;

endmodule
