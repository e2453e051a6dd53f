// Scratchpad bank: one 128x64 register file macro written under a byte mask.
module vpu_spm_ram
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             ren,
  input  logic [ROW_W-1:0] raddr,
  output logic [63:0]      rdata,
  input  logic             wen,
  input  logic [ROW_W-1:0] waddr,
  input  logic [63:0]      wdata,
  input  logic [7:0]       wmask      // per byte
);

  logic [63:0] bit_mask;

  for (genvar n = 0; n < 8; n++) begin : g_mask
    assign bit_mask[8*n +: 8] = {8{wmask[n]}};
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask)
  );

endmodule
