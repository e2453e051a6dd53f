`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic ctrl_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic m_axi_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // High in the clk cycle that ends on a control clock edge.
  always @(posedge clk) begin
    ctrl_clk_en <= ~ctrl_clk_en;
  end

  // IDLE PEERS
  // Valid inputs are low and ready inputs high. Data inputs stay unknown, so that none of them can hide behind
  // a known value.
  logic          cmd_ready;
  logic          rsp_valid;
  logic [31:0]   rsp_data;
  logic [0:0]    m_axi_awid;
  logic [31:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awvalid;
  logic [127:0]  m_axi_wdata;
  logic [15:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_bready;
  logic [0:0]    m_axi_arid;
  logic [31:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arvalid;
  logic          m_axi_rready;
  logic          s_axil_awready;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic [21:0]   scan_out;

  bluster_vpu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_clk_en    (ctrl_clk_en),
    .ctrl_rst_n     (ctrl_rst_n),
    .m_axi_rst_n    (m_axi_rst_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       ('x),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_data       (rsp_data),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      ('x),
    .m_axi_bresp    ('x),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rid      ('x),
    .m_axi_rdata    ('x),
    .m_axi_rresp    ('x),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  ('x),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('x),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // RESET AND CHECK
  // All three resets are low together for eight cycles with both clocks running, then released at a falling
  // edge. Every control output is sampled at every falling edge after that.
  localparam int OUTPUTS = 15;

  string names [OUTPUTS];
  int    unknown [OUTPUTS];

  task automatic check_known(int index, string name, logic [1:0] value, int width, int cycle);
    names[index] = name;
    if ($isunknown(value)) begin
      if (unknown[index] == 0 && width == 1) begin
        $display("FAIL %s is %b in cycle %0d after reset", name, value[0], cycle);
      end else if (unknown[index] == 0) begin
        $display("FAIL %s is %b in cycle %0d after reset", name, value, cycle);
      end
      unknown[index]++;
    end
  endtask

  // Fields that the integration notes give as constant 0. They sit beside burst registers that no reset
  // clears, and no burst is made here.
  localparam int CONSTANTS = 4;

  string constant_names [CONSTANTS];
  int    nonzero [CONSTANTS];

  task automatic check_zero(int index, string name, logic [3:0] value, int cycle);
    constant_names[index] = name;
    if (value !== 4'h0) begin
      if (nonzero[index] == 0)
        $display("FAIL %s is %b in cycle %0d after reset", name, value, cycle);
      nonzero[index]++;
    end
  endtask

  int failures = 0;
  int constant_failures = 0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    m_axi_rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known(0, "cmd_ready", cmd_ready, 1, cycle);
      check_known(1, "rsp_valid", rsp_valid, 1, cycle);
      check_known(2, "m_axi_awvalid", m_axi_awvalid, 1, cycle);
      check_known(3, "m_axi_wvalid", m_axi_wvalid, 1, cycle);
      check_known(4, "m_axi_wlast", m_axi_wlast, 1, cycle);
      check_known(5, "m_axi_bready", m_axi_bready, 1, cycle);
      check_known(6, "m_axi_arvalid", m_axi_arvalid, 1, cycle);
      check_known(7, "m_axi_rready", m_axi_rready, 1, cycle);
      check_known(8, "s_axil_awready", s_axil_awready, 1, cycle);
      check_known(9, "s_axil_wready", s_axil_wready, 1, cycle);
      check_known(10, "s_axil_bvalid", s_axil_bvalid, 1, cycle);
      check_known(11, "s_axil_bresp", s_axil_bresp, 2, cycle);
      check_known(12, "s_axil_arready", s_axil_arready, 1, cycle);
      check_known(13, "s_axil_rvalid", s_axil_rvalid, 1, cycle);
      check_known(14, "s_axil_rresp", s_axil_rresp, 2, cycle);
      check_zero(0, "m_axi_araddr[3:0]", m_axi_araddr[3:0], cycle);
      check_zero(1, "m_axi_awaddr[3:0]", m_axi_awaddr[3:0], cycle);
      check_zero(2, "m_axi_arlen[7:4]", m_axi_arlen[7:4], cycle);
      check_zero(3, "m_axi_awlen[7:4]", m_axi_awlen[7:4], cycle);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("%s unknown in %0d of %0d cycles", names[index], unknown[index], CHECK_CYCLES);
        failures++;
      end
    end
    for (int index = 0; index < CONSTANTS; index++) begin
      if (nonzero[index] > 0) begin
        $display("%s not 0 in %0d of %0d cycles", constant_names[index], nonzero[index], CHECK_CYCLES);
        constant_failures++;
      end
    end
    if (failures > 0 || constant_failures > 0) begin
      $display("reset_xcheck: %0d of %0d control outputs unknown and %0d of %0d constant fields not 0 after reset",
               failures, OUTPUTS, constant_failures, CONSTANTS);
      $fatal(1);
    end
    $display("reset_xcheck: %0d control outputs known and %0d constant fields 0 in each of %0d cycles after reset",
             OUTPUTS, CONSTANTS, CHECK_CYCLES);
    $finish;
  end

endmodule
