// Bluster-VPU top level: command port, spine, DMA, AXI ports and four slices.
module bluster_vpu
  import vpu_pkg::*;
(
  // CLOCK AND RESETS
  input  logic          clk,
  input  logic          rst_n,          // core reset, synchronous
  input  logic          ctrl_clk_en,    // control clock phase
  input  logic          ctrl_rst_n,     // control domain reset, on clk_ctrl
  input  logic          m_axi_rst_n,    // AXI4 link reset, asserted only with L2

  // COMMAND AND RESPONSE
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [31:0]   rsp_data,

  // AXI4 MANAGER
  output logic [0:0]    m_axi_awid,
  output logic [31:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [127:0]  m_axi_wdata,
  output logic [15:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [0:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [0:0]    m_axi_arid,
  output logic [31:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [0:0]    m_axi_rid,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // AXI4-LITE SUBORDINATE
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // SCAN
  // Chains 0 to 5 are the top's own, 6 + 4k to 9 + 4k those of slice k.
  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]   scan_in,        // chains 0 to 5 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]   scan_out
);

  // CONTROL CLOCK
  logic clk_ctrl;

  vpu_clock_gate u_ctrl_cg (
    .clk     (clk),
    .en      (ctrl_clk_en),
    .test_en (scan_en),
    .gclk    (clk_ctrl)
  );

  // RESET REGISTERS
  logic              rst_q;
  logic              ctrl_rst_q;
  logic              link_rst_q;
  logic [SLICES-1:0] slice_rst_q;

  always_ff @(posedge clk) begin
    rst_q      <= rst_n;
    link_rst_q <= m_axi_rst_n;
  end

  always_ff @(posedge clk_ctrl) begin
    ctrl_rst_q <= ctrl_rst_n;
  end

  // Each slice gets its own copy, placed beside it. The keep stops synthesis from merging the four.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice_rst
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_q[k] <= rst_q;
    end
  end

  // COMMAND QUEUE
  logic        q_valid;
  logic [63:0] q_data;
  logic        q_pop;
  logic [6:0]  queue_level;

  vpu_cmd_queue u_cmd_queue (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_mode  (scan_mode),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .q_valid    (q_valid),
    .q_data     (q_data),
    .q_pop      (q_pop),
    .stat_level (queue_level)
  );

  // SEQUENCER
  ctl_t              iss_ctl [SLICES];
  logic              iss_rd_valid;
  logic              iss_rd_dma;
  logic [4:0]        iss_rot_a;
  logic [4:0]        iss_rot_b;
  logic [5:0]        iss_cnt;
  logic              wb_valid;
  logic              wb_dma;
  logic              wb_sum;
  logic [ADDR_W-1:0] wb_dst;
  logic [5:0]        wb_cnt;
  logic              dma_cmd_valid;
  logic              dma_cmd_ready;
  logic              dma_cmd_out;
  logic [ADDR_W-1:0] dma_cmd_spm;
  logic [9:0]        dma_cmd_units;
  logic [31:0]       dma_cmd_l2;
  logic [TAG_W-1:0]  dma_cmd_tag;
  logic              dma_cmd_respond;
  logic              dma_busy;
  logic              dma_done;
  logic [TAG_W-1:0]  dma_done_tag;
  logic              dma_done_respond;
  logic              dma_done_error;
  logic              dma_wr_req;
  logic [ADDR_W-1:0] dma_wr_dst;
  logic [5:0]        dma_wr_cnt;
  logic              dma_wr_grant;
  logic              dma_wr_fetch;
  logic              dma_rd_req;
  logic [ADDR_W-1:0] dma_rd_src;
  logic [5:0]        dma_rd_cnt;
  logic              dma_rd_grant;
  logic              seq_busy;
  logic [4:0]        rsp_used;
  logic              done_pulse;
  logic              reserved_op;

  vpu_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_q),
    .q_valid          (q_valid),
    .q_data           (q_data),
    .q_pop            (q_pop),
    .iss_ctl          (iss_ctl),
    .iss_rd_valid     (iss_rd_valid),
    .iss_rd_dma       (iss_rd_dma),
    .iss_rot_a        (iss_rot_a),
    .iss_rot_b        (iss_rot_b),
    .iss_cnt          (iss_cnt),
    .wb_valid         (wb_valid),
    .wb_dma           (wb_dma),
    .wb_sum           (wb_sum),
    .wb_dst           (wb_dst),
    .wb_cnt           (wb_cnt),
    .dma_cmd_valid    (dma_cmd_valid),
    .dma_cmd_ready    (dma_cmd_ready),
    .dma_cmd_out      (dma_cmd_out),
    .dma_cmd_spm      (dma_cmd_spm),
    .dma_cmd_units    (dma_cmd_units),
    .dma_cmd_l2       (dma_cmd_l2),
    .dma_cmd_tag      (dma_cmd_tag),
    .dma_cmd_respond  (dma_cmd_respond),
    .dma_busy         (dma_busy),
    .dma_done         (dma_done),
    .dma_done_tag     (dma_done_tag),
    .dma_done_respond (dma_done_respond),
    .dma_done_error   (dma_done_error),
    .dma_wr_req       (dma_wr_req),
    .dma_wr_dst       (dma_wr_dst),
    .dma_wr_cnt       (dma_wr_cnt),
    .dma_wr_grant     (dma_wr_grant),
    .dma_wr_fetch     (dma_wr_fetch),
    .dma_rd_req       (dma_rd_req),
    .dma_rd_src       (dma_rd_src),
    .dma_rd_cnt       (dma_rd_cnt),
    .dma_rd_grant     (dma_rd_grant),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .stat_busy        (seq_busy),
    .stat_rsp_used    (rsp_used),
    .done_pulse       (done_pulse),
    .reserved_op      (reserved_op)
  );

  // SPINE
  logic [127:0] src_in  [SLICES];
  logic [127:0] opd_out [SLICES];
  logic [63:0]  res_in  [SLICES];
  wr_t          wr_out  [SLICES];
  logic         dma_rdata_valid;
  logic [255:0] dma_rdata;
  logic [255:0] dma_wdata;

  vpu_spine u_spine (
    .clk             (clk),
    .rst_n           (rst_q),
    .iss_rd_valid    (iss_rd_valid),
    .iss_rd_dma      (iss_rd_dma),
    .iss_rot_a       (iss_rot_a),
    .iss_rot_b       (iss_rot_b),
    .iss_cnt         (iss_cnt),
    .src_in          (src_in),
    .opd_out         (opd_out),
    .dma_rdata_valid (dma_rdata_valid),
    .dma_rdata       (dma_rdata),
    .wb_valid        (wb_valid),
    .wb_dma          (wb_dma),
    .wb_sum          (wb_sum),
    .wb_dst          (wb_dst),
    .wb_cnt          (wb_cnt),
    .res_in          (res_in),
    .dma_wdata       (dma_wdata),
    .wr_out          (wr_out)
  );

  // DMA
  logic         read_error;
  logic         write_error;
  logic         ar_valid;
  logic         ar_ready;
  logic [31:0]  ar_addr;
  logic [7:0]   ar_len;
  logic         r_valid;
  logic         r_ready;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         aw_valid;
  logic         aw_ready;
  logic [31:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         w_valid;
  logic         w_ready;
  logic [127:0] w_data;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_resp;

  vpu_dma u_dma (
    .clk          (clk),
    .rst_n        (rst_q),
    .link_rst_n   (link_rst_q),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .cmd_valid    (dma_cmd_valid),
    .cmd_ready    (dma_cmd_ready),
    .cmd_out      (dma_cmd_out),
    .cmd_spm      (dma_cmd_spm),
    .cmd_units    (dma_cmd_units),
    .cmd_l2       (dma_cmd_l2),
    .cmd_tag      (dma_cmd_tag),
    .cmd_respond  (dma_cmd_respond),
    .busy         (dma_busy),
    .done         (dma_done),
    .done_tag     (dma_done_tag),
    .done_respond (dma_done_respond),
    .done_error   (dma_done_error),
    .read_error   (read_error),
    .write_error  (write_error),
    .wr_req       (dma_wr_req),
    .wr_dst       (dma_wr_dst),
    .wr_cnt       (dma_wr_cnt),
    .wr_grant     (dma_wr_grant),
    .wr_fetch     (dma_wr_fetch),
    .wdata        (dma_wdata),
    .rd_req       (dma_rd_req),
    .rd_src       (dma_rd_src),
    .rd_cnt       (dma_rd_cnt),
    .rd_grant     (dma_rd_grant),
    .rdata_valid  (dma_rdata_valid),
    .rdata        (dma_rdata),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_addr      (ar_addr),
    .ar_len       (ar_len),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .r_resp       (r_resp),
    .r_last       (r_last),
    .aw_valid     (aw_valid),
    .aw_ready     (aw_ready),
    .aw_addr      (aw_addr),
    .aw_len       (aw_len),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_data       (w_data),
    .w_last       (w_last),
    .b_valid      (b_valid),
    .b_ready      (b_ready),
    .b_resp       (b_resp)
  );

  // AXI4 MANAGER
  logic draining;

  vpu_axi_mgr u_axi (
    .clk           (clk),
    .link_rst_n    (link_rst_q),
    .core_rst_n    (rst_q),
    .draining      (draining),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_resp        (b_resp),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // AXI4-LITE REGISTERS
  vpu_axil_regs u_regs (
    .clk_ctrl         (clk_ctrl),
    .ctrl_rst_n       (ctrl_rst_q),
    .clk              (clk),
    .rst_n            (rst_q),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .stat_busy        (seq_busy),
    .stat_dma_busy    (dma_busy),
    .stat_draining    (draining),
    .stat_queue_level (queue_level),
    .stat_rsp_used    (rsp_used),
    .done_pulse       (done_pulse),
    .read_error       (read_error),
    .write_error      (write_error),
    .reserved_op      (reserved_op)
  );

  // SLICES
  // Slice 3 reaches the spine only through the feedthroughs of slice 2. The other feedthrough inputs are tied
  // to 0 and their outputs are left open.
  logic [CTL_W-1:0] slice3_ctl;
  logic [127:0]     slice3_src;
  logic [127:0]     slice3_opd;
  logic [63:0]      slice3_res;
  logic [WR_W-1:0]  slice3_wr;

  // The flow stitches the top's own chains 0 to 5 after synthesis.
  assign scan_out[5:0] = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  vpu_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_q[0]),
    .slice_id   (2'd0),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[9:6]),
    .scan_out   (scan_out[9:6]),
    .ctl_in     (iss_ctl[0]),
    .src_out    (src_in[0]),
    .opd_in     (opd_out[0]),
    .res_out    (res_in[0]),
    .wr_in      (wr_out[0]),
    .ft_ctl_in  ('0),
    .ft_ctl_out (),
    .ft_src_in  ('0),
    .ft_src_out (),
    .ft_opd_in  ('0),
    .ft_opd_out (),
    .ft_res_in  ('0),
    .ft_res_out (),
    .ft_wr_in   ('0),
    .ft_wr_out  ()
  );

  vpu_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_q[1]),
    .slice_id   (2'd1),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[13:10]),
    .scan_out   (scan_out[13:10]),
    .ctl_in     (iss_ctl[1]),
    .src_out    (src_in[1]),
    .opd_in     (opd_out[1]),
    .res_out    (res_in[1]),
    .wr_in      (wr_out[1]),
    .ft_ctl_in  ('0),
    .ft_ctl_out (),
    .ft_src_in  ('0),
    .ft_src_out (),
    .ft_opd_in  ('0),
    .ft_opd_out (),
    .ft_res_in  ('0),
    .ft_res_out (),
    .ft_wr_in   ('0),
    .ft_wr_out  ()
  );

  vpu_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_q[2]),
    .slice_id   (2'd2),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[17:14]),
    .scan_out   (scan_out[17:14]),
    .ctl_in     (iss_ctl[2]),
    .src_out    (src_in[2]),
    .opd_in     (opd_out[2]),
    .res_out    (res_in[2]),
    .wr_in      (wr_out[2]),
    .ft_ctl_in  (iss_ctl[3]),
    .ft_ctl_out (slice3_ctl),
    .ft_src_in  (slice3_src),
    .ft_src_out (src_in[3]),
    .ft_opd_in  (opd_out[3]),
    .ft_opd_out (slice3_opd),
    .ft_res_in  (slice3_res),
    .ft_res_out (res_in[3]),
    .ft_wr_in   (wr_out[3]),
    .ft_wr_out  (slice3_wr)
  );

  vpu_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_q[3]),
    .slice_id   (2'd3),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[21:18]),
    .scan_out   (scan_out[21:18]),
    .ctl_in     (slice3_ctl),
    .src_out    (slice3_src),
    .opd_in     (slice3_opd),
    .res_out    (slice3_res),
    .wr_in      (slice3_wr),
    .ft_ctl_in  ('0),
    .ft_ctl_out (),
    .ft_src_in  ('0),
    .ft_src_out (),
    .ft_opd_in  ('0),
    .ft_opd_out (),
    .ft_res_in  ('0),
    .ft_res_out (),
    .ft_wr_in   ('0),
    .ft_wr_out  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
