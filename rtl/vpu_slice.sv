// One scratchpad slice: four bank macros, bank row addressing, eight byte lanes and feedthroughs.
module vpu_slice
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,          // registered copy from the top
  input  logic [1:0]             slice_id,       // strap, tied at the top
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // Chains are stitched into the netlist, so scan_in has no load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // OWN PORTS, FRONT EDGE
  input  logic [CTL_W-1:0]       ctl_in,         // ctl_t, from the issue register
  output logic [127:0]           src_out,        // {source B, source A} slice words
  input  logic [127:0]           opd_in,         // {operand B, operand A}, rotated
  output logic [63:0]            res_out,        // lane results or DOT words
  input  logic [WR_W-1:0]        wr_in,          // wr_t, to the write ports

  // FEEDTHROUGHS
  // Spine side on the front edge, far slice side on the back edge.
  input  logic [CTL_W-1:0]       ft_ctl_in,      // front
  output logic [CTL_W-1:0]       ft_ctl_out,     // back
  input  logic [127:0]           ft_src_in,      // back
  output logic [127:0]           ft_src_out,     // front
  input  logic [127:0]           ft_opd_in,      // front
  output logic [127:0]           ft_opd_out,     // back
  input  logic [63:0]            ft_res_in,      // back
  output logic [63:0]            ft_res_out,     // front
  input  logic [WR_W-1:0]        ft_wr_in,       // front
  output logic [WR_W-1:0]        ft_wr_out       // back
);

  // FEEDTHROUGHS
  assign ft_ctl_out = ft_ctl_in;
  assign ft_src_out = ft_src_in;
  assign ft_opd_out = ft_opd_in;
  assign ft_res_out = ft_res_in;
  assign ft_wr_out  = ft_wr_in;

  // SCAN
  assign scan_out = '0;

  // SA: CONTROL PORT REGISTER
  ctl_t ctl;

  always_ff @(posedge clk) begin
    ctl <= ctl_t'(ctl_in);
    if (!rst_n) begin
      ctl.valid <= 1'b0;
      ctl.ren_a <= 1'b0;
      ctl.ren_b <= 1'b0;
    end
  end

  // SA: BANK ROWS
  // Window position 8*slice_id + b holds byte b of the slice. Positions at or past the start offset come from
  // row R and the others from row R + 1, and a row's low bit is its bank. Bank 1 therefore always reads R[7:1],
  // and bank 0 reads one macro row further when R is odd.
  function automatic logic [7:0] byte_banks(logic [5:0] address, logic [1:0] slice);
    logic [7:0] banks;
    for (int b = 0; b < 8; b++) begin
      banks[b] = address[5] ^ ({slice, 3'(b)} < address[4:0]);
    end
    return banks;
  endfunction

  logic [ROW_W-1:0] row_a0;
  logic [ROW_W-1:0] row_a1;
  logic [ROW_W-1:0] row_b0;
  logic [ROW_W-1:0] row_b1;

  assign row_a1 = ctl.src_a[ADDR_W-1:6];
  assign row_a0 = ctl.src_a[ADDR_W-1:6] + ROW_W'(ctl.src_a[5]);
  assign row_b1 = ctl.src_b[ADDR_W-1:6];
  assign row_b0 = ctl.src_b[ADDR_W-1:6] + ROW_W'(ctl.src_b[5]);

  // RD: BANK SELECTS
  logic [7:0] bank_a;       // per byte, 1 takes bank 1
  logic [7:0] bank_b;

  always_ff @(posedge clk) begin
    bank_a <= byte_banks(ctl.src_a[5:0], slice_id);
    bank_b <= byte_banks(ctl.src_b[5:0], slice_id);
  end

  // MACROS
  // Copy 0 of both banks serves source A and copy 1 source B. Writes go to both copies. Scan shifting holds
  // every enable low, so that shifting never reads or writes a macro.
  wr_t         wr;
  logic        read_a;
  logic        read_b;
  logic        write_0;
  logic        write_1;
  logic [63:0] rdata_a0;
  logic [63:0] rdata_a1;
  logic [63:0] rdata_b0;
  logic [63:0] rdata_b1;

  assign wr      = wr_t'(wr_in);
  assign read_a  = ctl.ren_a & ~scan_mode;
  assign read_b  = ctl.ren_b & ~scan_mode;
  assign write_0 = |wr.mask0 & ~scan_mode;
  assign write_1 = |wr.mask1 & ~scan_mode;

  vpu_spm_ram u_bank_a0 (
    .clk   (clk),
    .ren   (read_a),
    .raddr (row_a0),
    .rdata (rdata_a0),
    .wen   (write_0),
    .waddr (wr.row0),
    .wdata (wr.data),
    .wmask (wr.mask0)
  );

  vpu_spm_ram u_bank_a1 (
    .clk   (clk),
    .ren   (read_a),
    .raddr (row_a1),
    .rdata (rdata_a1),
    .wen   (write_1),
    .waddr (wr.row1),
    .wdata (wr.data),
    .wmask (wr.mask1)
  );

  vpu_spm_ram u_bank_b0 (
    .clk   (clk),
    .ren   (read_b),
    .raddr (row_b0),
    .rdata (rdata_b0),
    .wen   (write_0),
    .waddr (wr.row0),
    .wdata (wr.data),
    .wmask (wr.mask0)
  );

  vpu_spm_ram u_bank_b1 (
    .clk   (clk),
    .ren   (read_b),
    .raddr (row_b1),
    .rdata (rdata_b1),
    .wen   (write_1),
    .waddr (wr.row1),
    .wdata (wr.data),
    .wmask (wr.mask1)
  );

  // SO: SOURCE OUTPUT REGISTERS
  logic [63:0] word_a;
  logic [63:0] word_b;

  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign word_a[8*b +: 8] = bank_a[b] ? rdata_a1[8*b +: 8] : rdata_a0[8*b +: 8];
    assign word_b[8*b +: 8] = bank_b[b] ? rdata_b1[8*b +: 8] : rdata_b0[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    src_out <= {word_b, word_a};
  end

  // LANE CONTROL
  // The group's control follows its data from SA to OP: RD, SO, two edges in the spine, then OP.
  typedef struct packed {
    logic       dot;
    logic [3:0] op;
    logic [1:0] width;
    logic       first;
    logic       last;
    logic       sum;
  } lane_ctl_t;

  typedef struct packed {
    logic dot;
    logic whole;          // 16-bit multiplier elements
    logic first;
    logic last;
    logic sum;
  } op_ctl_t;

  logic            sa_alu;
  logic            sa_mul;
  lane_ctl_t       lane_sa;
  logic [3:0]      alu_pipe;      // ALU group
  logic [3:0]      mul_pipe;      // MUL or DOT group
  lane_ctl_t [3:0] lane_pipe;
  lane_ctl_t       lane_ro;
  logic            op_alu;
  logic            op_mul;
  op_ctl_t         lane_op;

  assign sa_alu        = ctl.valid & ~ctl.op[4];
  assign sa_mul        = ctl.valid & (ctl.op == OP_MUL || ctl.op == OP_DOT);
  assign lane_sa.dot   = ctl.op == OP_DOT;
  assign lane_sa.op    = ctl.op[3:0];
  assign lane_sa.width = ctl.width;
  assign lane_sa.first = ctl.first;
  assign lane_sa.last  = ctl.last;
  assign lane_sa.sum   = ctl.sum;

  assign lane_ro = lane_pipe[3];

  always_ff @(posedge clk) begin
    lane_pipe     <= {lane_pipe[2:0], lane_sa};
    lane_op.dot   <= lane_ro.dot;
    lane_op.whole <= lane_ro.width != W8;
    lane_op.first <= lane_ro.first;
    lane_op.last  <= lane_ro.last;
    lane_op.sum   <= lane_ro.sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_pipe <= '0;
      mul_pipe <= '0;
      op_alu   <= 1'b0;
      op_mul   <= 1'b0;
    end else begin
      alu_pipe <= {alu_pipe[2:0], sa_alu};
      mul_pipe <= {mul_pipe[2:0], sa_mul};
      op_alu   <= alu_pipe[3];
      op_mul   <= mul_pipe[3];
    end
  end

  // OP: OPERAND REGISTERS
  logic [63:0] opd_a;
  logic [63:0] opd_b;

  always_ff @(posedge clk) begin
    opd_a <= opd_in[63:0];
    opd_b <= opd_in[127:64];
  end

  // EX: LANES
  logic [63:0] alu_result;

  vpu_lane_alu u_alu (
    .clk        (clk),
    .next_valid (alu_pipe[3]),
    .next_op    (lane_ro.op),
    .next_width (lane_ro.width),
    .a          (opd_a),
    .b          (opd_b),
    .result     (alu_result)
  );

  logic        ex1_start;
  logic        ex2_valid;
  logic        ex2_dot;
  logic        ex2_last;
  logic        ex2_sum;
  logic [63:0] ex2_words;

  vpu_mul u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_mul),
    .op_dot      (lane_op.dot),
    .op_whole    (lane_op.whole),
    .op_first    (lane_op.first),
    .op_last     (lane_op.last),
    .op_sum      (lane_op.sum),
    .op_a        (opd_a),
    .op_b        (opd_b),
    .ex1_start   (ex1_start),
    .ex2_valid   (ex2_valid),
    .ex2_dot     (ex2_dot),
    .ex2_last    (ex2_last),
    .ex2_sum     (ex2_sum),
    .ex2_words   (ex2_words)
  );

  logic        mul_write;
  logic [63:0] mul_result;

  vpu_dot_acc u_dot_acc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ex1_start    (ex1_start),
    .ex2_valid    (ex2_valid),
    .ex2_dot      (ex2_dot),
    .ex2_last     (ex2_last),
    .ex2_sum      (ex2_sum),
    .ex2_words    (ex2_words),
    .result_write (mul_write),
    .result       (mul_result)
  );

  // RESULT REGISTER
  // ALU groups load it one edge after OP and MUL or DOT groups at the end of the multiplier. Issue never lets
  // both want the same edge, and the ALU result is zero without an ALU group, so the two are ORed.
  logic res_clk;

  vpu_clock_gate u_cg_res (
    .clk     (clk),
    .en      (op_alu | mul_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_out <= alu_result | ({64{mul_write}} & mul_result);
  end

  // CHECKS
  // Judged only once a reset has acted, since a random start leaves the state unknown.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b1;
  end

  // Five to seven multiplier lanes would still take two passes and buy no rate.
  initial assert (MUL_LANES == 4 || MUL_LANES == 8);

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(op_alu && mul_write));
    end
  end

endmodule
