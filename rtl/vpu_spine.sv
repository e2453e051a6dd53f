// Spine datapath: source rotators, result rotator with byte enables, DOT sum and the crossing registers.
module vpu_spine
  import vpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // registered core reset

  // READ PATH, FROM THE ISSUE REGISTER
  input  logic                  iss_rd_valid,
  input  logic                  iss_rd_dma,
  input  logic [4:0]            iss_rot_a,
  input  logic [4:0]            iss_rot_b,
  input  logic [5:0]            iss_cnt,

  // SLICE SOURCES AND OPERANDS
  // src_in[k] and opd_out[k] are {B, A} words of slice k, byte 0 of A in bits 7:0.
  input  logic [127:0]          src_in  [SLICES],   // sampled by the RI registers
  output logic [127:0]          opd_out [SLICES],   // RO registers

  // DMA READ DATA
  output logic                  dma_rdata_valid,    // RO register: a DMA read row, rotated, bytes past its count zero
  output logic [255:0]          dma_rdata,

  // WRITE BACK
  input  logic                  wb_valid,
  input  logic                  wb_dma,
  input  logic                  wb_sum,
  input  logic [ADDR_W-1:0]     wb_dst,
  input  logic [5:0]            wb_cnt,
  input  logic [63:0]           res_in  [SLICES],   // sampled by the WI registers
  input  logic [255:0]          dma_wdata,          // sampled by the WI registers when wb_dma
  output wr_t                   wr_out  [SLICES]    // WO registers, to the macros' write ports
);

  // READ DESCRIPTOR PIPELINE
  // Stages 0 to 2 run beside the slice's SA, RD and SO registers.
  logic [2:0] rd_valid_pipe;
  logic [2:0] rd_dma_pipe;
  logic [4:0] rot_a_pipe [3];
  logic [4:0] rot_b_pipe [3];
  logic [5:0] cnt_pipe   [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_pipe <= '0;
    end
    else begin
      rd_valid_pipe <= {rd_valid_pipe[1:0], iss_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    rd_dma_pipe   <= {rd_dma_pipe[1:0], iss_rd_dma};
    rot_a_pipe[0] <= iss_rot_a;
    rot_b_pipe[0] <= iss_rot_b;
    cnt_pipe[0]   <= iss_cnt;
    for (int stage = 1; stage < 3; stage++) begin
      rot_a_pipe[stage] <= rot_a_pipe[stage-1];
      rot_b_pipe[stage] <= rot_b_pipe[stage-1];
      cnt_pipe[stage]   <= cnt_pipe[stage-1];
    end
  end

  // RI REGISTERS
  logic [127:0] ri_src [SLICES];
  logic         ri_valid;
  logic         ri_dma;
  logic [4:0]   ri_rot_a;
  logic [4:0]   ri_rot_b;
  logic [31:0]  ri_keep;                // vector bytes below the count

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid <= 1'b0;
    end
    else begin
      ri_valid <= rd_valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      ri_src[k] <= src_in[k];
    end
    ri_dma   <= rd_dma_pipe[2];
    ri_rot_a <= rot_a_pipe[2];
    ri_rot_b <= rot_b_pipe[2];
    for (int j = 0; j < GROUP_BYTES; j++) begin
      ri_keep[j] <= 6'(j) < cnt_pipe[2];
    end
  end

  // SOURCE ROTATORS
  logic [255:0] raw_a;
  logic [255:0] raw_b;
  logic [255:0] rotated_a;
  logic [255:0] rotated_b;
  logic [255:0] operand_a;
  logic [255:0] operand_b;

  for (genvar k = 0; k < SLICES; k++) begin : g_raw
    assign raw_a[64*k +: 64] = ri_src[k][63:0];
    assign raw_b[64*k +: 64] = ri_src[k][127:64];
  end

  vpu_rotator u_rot_a (
    .data    (raw_a),
    .amount  (ri_rot_a),
    .rotated (rotated_a)
  );

  vpu_rotator u_rot_b (
    .data    (raw_b),
    .amount  (ri_rot_b),
    .rotated (rotated_b)
  );

  for (genvar j = 0; j < GROUP_BYTES; j++) begin : g_keep
    assign operand_a[8*j +: 8] = ri_keep[j] ? rotated_a[8*j +: 8] : 8'd0;
    assign operand_b[8*j +: 8] = ri_keep[j] ? rotated_b[8*j +: 8] : 8'd0;
  end

  // RO REGISTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      opd_out[k] <= {operand_b[64*k +: 64], operand_a[64*k +: 64]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_rdata_valid <= 1'b0;
    end
    else begin
      dma_rdata_valid <= ri_valid && ri_dma;
    end
  end

  // The staging bus holds between DMA rows so that vector groups do not toggle it.
  always_ff @(posedge clk) begin
    if (ri_valid && ri_dma) begin
      dma_rdata <= operand_a;
    end
  end

  // WRITE DESCRIPTOR
  // Masks, rows and rotate amount are formed from the sequencer's registers ahead of the WI edge, so the WO
  // cycle holds only the data path.
  logic [4:0]  offset;
  logic [7:0]  row;
  logic [6:0]  window_end;              // offset + count, wrapping past position 31
  logic [31:0] position_next_row;       // positions below the offset are in row + 1
  logic [31:0] position_keep;
  logic [31:0] position_bank;

  // A DOT sum goes to the destination with its two low bits taken as zero.
  assign offset     = {wb_dst[4:2], wb_sum ? 2'b00 : wb_dst[1:0]};
  assign row        = wb_dst[12:5];
  assign window_end = 7'(offset) + 7'(wb_cnt);

  assign position_next_row = ~(32'hFFFF_FFFF << offset);

  for (genvar p = 0; p < GROUP_BYTES; p++) begin : g_position
    assign position_keep[p] = wb_valid && (position_next_row[p] ? 7'(p + 32) < window_end : 7'(p) < window_end);
  end

  assign position_bank = position_next_row ^ {GROUP_BYTES{row[0]}};

  // WI REGISTERS
  logic [63:0]  wi_res [SLICES];
  logic [255:0] wi_dma_data;
  logic         wi_dma;
  logic [4:0]   wi_amount;              // right rotation that moves vector byte 0 to the offset
  logic [7:0]   wi_sum_word;            // group word that takes a DOT sum
  logic [31:0]  wi_mask0;
  logic [31:0]  wi_mask1;
  logic [6:0]   wi_row0;
  logic [6:0]   wi_row1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wi_mask0 <= '0;
      wi_mask1 <= '0;
    end
    else begin
      wi_mask0 <= position_keep & ~position_bank;
      wi_mask1 <= position_keep & position_bank;
    end
  end

  // The odd one of row and row + 1 always has macro row row[7:1], so the bank 1 row needs no adder.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      wi_res[k] <= res_in[k];
    end
    wi_dma_data <= dma_wdata;
    wi_dma      <= wb_dma;
    wi_amount   <= 5'd0 - offset;
    wi_sum_word <= wb_sum ? 8'd1 << wb_dst[4:2] : 8'd0;
    wi_row0     <= row[7:1] + 7'(row[0]);
    wi_row1     <= row[7:1];
  end

  // DOT SUM AND RESULT ROTATOR
  logic [255:0] result;
  logic [255:0] rotated_result;
  logic [31:0]  dot_sum;
  logic [255:0] placed;

  for (genvar k = 0; k < SLICES; k++) begin : g_result
    assign result[64*k +: 64] = wi_dma ? wi_dma_data[64*k +: 64] : wi_res[k];
  end

  assign dot_sum = wi_res[0][31:0] + wi_res[1][31:0] + wi_res[2][31:0] + wi_res[3][31:0];

  vpu_rotator u_rot_result (
    .data    (result),
    .amount  (wi_amount),
    .rotated (rotated_result)
  );

  // The sum bypasses the rotator into its word, which keeps the adder and the rotator in parallel.
  for (genvar word = 0; word < GROUP_BYTES / 4; word++) begin : g_placed
    assign placed[32*word +: 32] = wi_sum_word[word] ? dot_sum : rotated_result[32*word +: 32];
  end

  // WO REGISTERS
  logic [63:0] wo_data  [SLICES];
  logic [6:0]  wo_row0;
  logic [6:0]  wo_row1;
  logic [7:0]  wo_mask0 [SLICES];
  logic [7:0]  wo_mask1 [SLICES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        wo_mask0[k] <= '0;
        wo_mask1[k] <= '0;
      end
      else begin
        wo_mask0[k] <= wi_mask0[8*k +: 8];
        wo_mask1[k] <= wi_mask1[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      wo_data[k] <= placed[64*k +: 64];
    end
    wo_row0 <= wi_row0;
    wo_row1 <= wi_row1;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_wr_out
    wr_t write;

    always_comb begin
      write.data  = wo_data[k];
      write.row0  = wo_row0;
      write.row1  = wo_row1;
      write.mask0 = wo_mask0[k];
      write.mask1 = wo_mask1[k];
    end

    assign wr_out[k] = write;
  end

  // CHECKS
  // Judged only once a reset has acted, since a random start leaves the state unknown.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checked && iss_rd_valid) begin
      assert (iss_cnt <= 6'd32);
    end
    if (rst_n && checked && wb_valid) begin
      assert (wb_cnt <= 6'd32);
      assert (!wb_sum || wb_cnt == 6'd4);
    end
  end

endmodule
