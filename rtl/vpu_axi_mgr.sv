// AXI4 manager channel registers and the link drain tracker.
module vpu_axi_mgr
  import vpu_pkg::*;
(
  input  logic          clk,
  input  logic          link_rst_n,     // registered m_axi_rst_n
  input  logic          core_rst_n,     // registered core reset
  output logic          draining,

  // DMA SIDE
  input  logic          ar_valid,
  output logic          ar_ready,
  input  logic [31:0]   ar_addr,
  input  logic [7:0]    ar_len,
  output logic          r_valid,
  input  logic          r_ready,
  output logic [127:0]  r_data,
  output logic [1:0]    r_resp,
  output logic          r_last,
  input  logic          aw_valid,
  output logic          aw_ready,
  input  logic [31:0]   aw_addr,
  input  logic [7:0]    aw_len,
  input  logic          w_valid,
  output logic          w_ready,
  input  logic [127:0]  w_data,
  input  logic          w_last,
  output logic          b_valid,
  input  logic          b_ready,
  output logic [1:0]    b_resp,

  // AXI4 PORT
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
  output logic          m_axi_rready
);

  localparam logic [1:0] BURST_INCR = 2'b01;

  logic        ar_valid_q;
  logic [31:4] ar_addr_q;
  logic [3:0]  ar_len_q;
  logic        ar_load;
  logic        aw_valid_q;
  logic [31:4] aw_addr_q;
  logic [3:0]  aw_len_q;
  logic        aw_load;
  logic        w_in_valid;
  logic        w_in_ready;
  logic        w_in_last;
  logic        w_take;
  logic        w_open;       // the DMA's beat belongs to an AW that is offered or loads now
  logic        w_out_valid;
  logic        w_strb_q;
  logic        r_out_valid;
  logic        b_out_valid;
  logic        r_in_ready;
  logic        b_in_ready;
  logic        r_taken;
  logic        b_taken;
  logic        r_taken_q;
  logic        b_taken_q;
  logic [8:0]  r_owed_q;     // R beats of accepted or offered AR bursts
  logic [4:0]  w_pending_q;  // W beats of the last AW not yet in the W FIFO
  logic [6:0]  b_owed_q;
  logic        owed;
  logic        reply_rst_n;

  // FIXED FIELDS
  assign m_axi_arid    = 1'b0;
  assign m_axi_awid    = 1'b0;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_awburst = BURST_INCR;

  // AR CHANNEL
  assign ar_ready = link_rst_n && core_rst_n && !draining && !ar_valid_q;
  assign ar_load  = ar_valid && ar_ready;

  always_ff @(posedge clk) begin
    if (!link_rst_n)
      ar_valid_q <= 1'b0;
    else if (ar_load)
      ar_valid_q <= 1'b1;
    else if (m_axi_arready)
      ar_valid_q <= 1'b0;
  end

  // Offered AR
  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_addr_q <= ar_addr[31:4];
      ar_len_q  <= ar_len[3:0];
    end
  end

  assign m_axi_arvalid = ar_valid_q && link_rst_n;
  assign m_axi_araddr  = {ar_addr_q, 4'd0};
  assign m_axi_arlen   = {4'd0, ar_len_q};

  // AW CHANNEL
  // A new AW waits until every W beat of the previous one is in the W FIFO, so the drain only ever
  // has one burst to close.
  assign aw_ready = link_rst_n && core_rst_n && !draining && !aw_valid_q && w_pending_q == 5'd0;
  assign aw_load  = aw_valid && aw_ready;

  always_ff @(posedge clk) begin
    if (!link_rst_n)
      aw_valid_q <= 1'b0;
    else if (aw_load)
      aw_valid_q <= 1'b1;
    else if (m_axi_awready)
      aw_valid_q <= 1'b0;
  end

  // Offered AW
  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_addr_q <= aw_addr[31:4];
      aw_len_q  <= aw_len[3:0];
    end
  end

  assign m_axi_awvalid = aw_valid_q && link_rst_n;
  assign m_axi_awaddr  = {aw_addr_q, 4'd0};
  assign m_axi_awlen   = {4'd0, aw_len_q};

  // W CHANNEL
  assign w_open  = w_pending_q != 5'd0 || aw_load;
  assign w_ready = link_rst_n && core_rst_n && !draining && w_in_ready && w_open;

  // DMA beats or drain beats
  assign w_in_valid = link_rst_n && (draining ? (w_pending_q != 5'd0) : (w_valid && core_rst_n && w_open));
  assign w_in_last  = draining ? (w_pending_q == 5'd1) : w_last;
  assign w_take     = w_in_valid && w_in_ready;

  vpu_axi_fifo #(
    .WIDTH (129)
  ) u_w_fifo (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({w_in_last, w_data}),
    .out_valid (w_out_valid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wlast, m_axi_wdata})
  );

  // A beat that comes up to the port after the core reset was not offered before it, so it goes out
  // with WSTRB 0. The beat already offered keeps its strobes.
  always_ff @(posedge clk) begin
    if (!w_out_valid || m_axi_wready)
      w_strb_q <= core_rst_n && !draining;
  end

  assign m_axi_wvalid = w_out_valid && link_rst_n;
  assign m_axi_wstrb  = {16{w_strb_q}};

  // R AND B CHANNELS
  // The core reset drops what is held for the DMA, and while draining every R beat and B response is
  // taken and discarded. The valids toward the DMA are gated by the link reset, because the FIFOs still
  // hold their entries in its first cycle. The FIFOs are cleared at the end of that cycle, so their own
  // pops need no gate.
  assign reply_rst_n = link_rst_n && core_rst_n;

  vpu_axi_fifo #(
    .WIDTH (131)
  ) u_r_fifo (
    .clk       (clk),
    .rst_n     (reply_rst_n),
    .in_valid  (m_axi_rvalid && !draining),
    .in_ready  (r_in_ready),
    .in_data   ({m_axi_rlast, m_axi_rresp, m_axi_rdata}),
    .out_valid (r_out_valid),
    .out_ready (r_ready),
    .out_data  ({r_last, r_resp, r_data})
  );

  vpu_axi_fifo #(
    .WIDTH (2)
  ) u_b_fifo (
    .clk       (clk),
    .rst_n     (reply_rst_n),
    .in_valid  (m_axi_bvalid && !draining),
    .in_ready  (b_in_ready),
    .in_data   (m_axi_bresp),
    .out_valid (b_out_valid),
    .out_ready (b_ready),
    .out_data  (b_resp)
  );

  assign r_valid      = r_out_valid && link_rst_n;
  assign b_valid      = b_out_valid && link_rst_n;
  assign m_axi_rready = r_in_ready && link_rst_n;
  assign m_axi_bready = b_in_ready && link_rst_n;
  assign r_taken      = m_axi_rvalid && m_axi_rready;
  assign b_taken      = m_axi_bvalid && m_axi_bready;

  // DRAIN TRACKER
  // R and B takes count one edge late to keep the port inputs off the counter carry chains. The
  // counts then stay nonzero one cycle longer, which only holds the drain that long.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      r_taken_q   <= 1'b0;
      b_taken_q   <= 1'b0;
      r_owed_q    <= '0;
      w_pending_q <= '0;
      b_owed_q    <= '0;
    end
    else begin
      r_taken_q   <= r_taken;
      b_taken_q   <= b_taken;
      r_owed_q    <= r_owed_q + (ar_load ? {1'b0, ar_len} + 9'd1 : 9'd0) - {8'd0, r_taken_q};
      b_owed_q    <= b_owed_q + {6'd0, aw_load} - {6'd0, b_taken_q};
      if (aw_load)
        w_pending_q <= {1'b0, aw_len[3:0]} + 5'd1 - {4'd0, w_take};
      else if (w_take)
        w_pending_q <= w_pending_q - 5'd1;
    end
  end

  assign owed = r_owed_q != 9'd0 || b_owed_q != 7'd0 || w_pending_q != 5'd0 || w_out_valid;

  // Drain flag
  always_ff @(posedge clk) begin
    if (!link_rst_n)
      draining <= 1'b0;
    else
      draining <= (draining || !core_rst_n) && owed;
  end

  // CHECKS
  // Judged only once a reset has acted, since a random start leaves the state unknown.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!link_rst_n)
      checked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (link_rst_n && checked) begin
      assert (!r_taken_q || r_owed_q != 9'd0);
      assert (!b_taken_q || b_owed_q != 7'd0);
      assert (!r_taken || m_axi_rid == 1'b0);
      assert (!b_taken || m_axi_bid == 1'b0);
      assert (!ar_load || (ar_addr[3:0] == 4'd0 && ar_len[7:4] == 4'd0));
      assert (!aw_load || (aw_addr[3:0] == 4'd0 && aw_len[7:4] == 4'd0));
      assert (!(w_valid && w_ready) || w_last == (aw_load ? aw_len[3:0] == 4'd0 : w_pending_q == 5'd1));
    end
  end

endmodule
