`timescale 1ns/1ps

module latency_tb;

  localparam int RESET_CYCLES = 8;
  localparam int ACCEPT_TIMEOUT = 16;
  localparam int WRITE_TIMEOUT = 64;
  localparam int SETTLE_CYCLES = 24;

  // Values are sampled 50 ps before each rising edge, so they are the ones that edge takes.
  localparam real SAMPLE_DELAY = 0.45;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic ctrl_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic m_axi_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    ctrl_clk_en <= ~ctrl_clk_en;
  end

  // PORTS
  logic          cmd_valid = 1'b0;
  logic [63:0]   cmd_data = '0;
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
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_data       (rsp_data),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (1'b0),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (1'b0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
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

  // BANK WRITE PINS
  // Bit 4s + 2c + b is copy c (a, b) of bank b in slice s.
  wire [15:0] bank_wen = {
    dut.u_slice3.\u_bank_b1.u_macro .wen_in,
    dut.u_slice3.\u_bank_b0.u_macro .wen_in,
    dut.u_slice3.\u_bank_a1.u_macro .wen_in,
    dut.u_slice3.\u_bank_a0.u_macro .wen_in,
    dut.u_slice2.\u_bank_b1.u_macro .wen_in,
    dut.u_slice2.\u_bank_b0.u_macro .wen_in,
    dut.u_slice2.\u_bank_a1.u_macro .wen_in,
    dut.u_slice2.\u_bank_a0.u_macro .wen_in,
    dut.u_slice1.\u_bank_b1.u_macro .wen_in,
    dut.u_slice1.\u_bank_b0.u_macro .wen_in,
    dut.u_slice1.\u_bank_a1.u_macro .wen_in,
    dut.u_slice1.\u_bank_a0.u_macro .wen_in,
    dut.u_slice0.\u_bank_b1.u_macro .wen_in,
    dut.u_slice0.\u_bank_b0.u_macro .wen_in,
    dut.u_slice0.\u_bank_a1.u_macro .wen_in,
    dut.u_slice0.\u_bank_a0.u_macro .wen_in
  };

  // SCRATCHPAD BACKDOOR
  // Byte address A sits in slice A[4:3], bank A[5], macro row A[12:6] and byte lane A[2:0] of the row.
  logic [7:0] spm [8192];

  task automatic write_row(input int slice, input int bank, input int row, input logic [63:0] word);
    case (slice * 2 + bank)
      0: begin
        dut.u_slice0.\u_bank_a0.u_macro .mem[row] = word;
        dut.u_slice0.\u_bank_b0.u_macro .mem[row] = word;
      end
      1: begin
        dut.u_slice0.\u_bank_a1.u_macro .mem[row] = word;
        dut.u_slice0.\u_bank_b1.u_macro .mem[row] = word;
      end
      2: begin
        dut.u_slice1.\u_bank_a0.u_macro .mem[row] = word;
        dut.u_slice1.\u_bank_b0.u_macro .mem[row] = word;
      end
      3: begin
        dut.u_slice1.\u_bank_a1.u_macro .mem[row] = word;
        dut.u_slice1.\u_bank_b1.u_macro .mem[row] = word;
      end
      4: begin
        dut.u_slice2.\u_bank_a0.u_macro .mem[row] = word;
        dut.u_slice2.\u_bank_b0.u_macro .mem[row] = word;
      end
      5: begin
        dut.u_slice2.\u_bank_a1.u_macro .mem[row] = word;
        dut.u_slice2.\u_bank_b1.u_macro .mem[row] = word;
      end
      6: begin
        dut.u_slice3.\u_bank_a0.u_macro .mem[row] = word;
        dut.u_slice3.\u_bank_b0.u_macro .mem[row] = word;
      end
      7: begin
        dut.u_slice3.\u_bank_a1.u_macro .mem[row] = word;
        dut.u_slice3.\u_bank_b1.u_macro .mem[row] = word;
      end
    endcase
  endtask

  function automatic logic [63:0] read_row(input int slice, input int bank, input int copy, input int row);
    case (slice * 4 + copy * 2 + bank)
      0: return dut.u_slice0.\u_bank_a0.u_macro .mem[row];
      1: return dut.u_slice0.\u_bank_a1.u_macro .mem[row];
      2: return dut.u_slice0.\u_bank_b0.u_macro .mem[row];
      3: return dut.u_slice0.\u_bank_b1.u_macro .mem[row];
      4: return dut.u_slice1.\u_bank_a0.u_macro .mem[row];
      5: return dut.u_slice1.\u_bank_a1.u_macro .mem[row];
      6: return dut.u_slice1.\u_bank_b0.u_macro .mem[row];
      7: return dut.u_slice1.\u_bank_b1.u_macro .mem[row];
      8: return dut.u_slice2.\u_bank_a0.u_macro .mem[row];
      9: return dut.u_slice2.\u_bank_a1.u_macro .mem[row];
      10: return dut.u_slice2.\u_bank_b0.u_macro .mem[row];
      11: return dut.u_slice2.\u_bank_b1.u_macro .mem[row];
      12: return dut.u_slice3.\u_bank_a0.u_macro .mem[row];
      13: return dut.u_slice3.\u_bank_a1.u_macro .mem[row];
      14: return dut.u_slice3.\u_bank_b0.u_macro .mem[row];
      default: return dut.u_slice3.\u_bank_b1.u_macro .mem[row];
    endcase
  endfunction

  task automatic preload(input int seed);
    logic [63:0] word;
    void'($urandom(seed));
    for (int address = 0; address < 8192; address++) begin
      spm[address] = 8'($urandom);
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int row = 0; row < 128; row++) begin
          for (int lane = 0; lane < 8; lane++) begin
            word[8 * lane +: 8] = spm[row * 64 + bank * 32 + slice * 8 + lane];
          end
          write_row(slice, bank, row, word);
        end
      end
    end
  endtask

  // Both copies must hold the byte.
  function automatic logic [8:0] read_byte(input int address);
    int slice;
    int bank;
    int row;
    int lane;
    logic [7:0] copy_a;
    logic [7:0] copy_b;
    slice = (address >> 3) & 3;
    bank = (address >> 5) & 1;
    row = (address >> 6) & 127;
    lane = address & 7;
    copy_a = read_row(slice, bank, 0, row) >> (8 * lane);
    copy_b = read_row(slice, bank, 1, row) >> (8 * lane);
    return {copy_a !== copy_b, copy_a};
  endfunction

  // MONITOR
  // The cycle counter holds the number of rising edges so far. Every sample belongs to the next edge.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int accept_edge;
  int first_write [4];
  int write_edges;
  int unknown_wen;
  int responses;
  logic [31:0] last_response;

  task automatic clear_monitor();
    accept_edge = -1;
    for (int slice = 0; slice < 4; slice++) begin
      first_write[slice] = -1;
    end
    write_edges = 0;
    unknown_wen = 0;
    responses = 0;
  endtask

  initial begin
    clear_monitor();
  end

  always @(negedge clk) begin
    #SAMPLE_DELAY;
    if (cmd_valid && cmd_ready === 1'b1 && accept_edge < 0) begin
      accept_edge = cycle + 1;
    end
    if ($isunknown(bank_wen) && rst_n) begin
      unknown_wen++;
    end
    if (|bank_wen) begin
      write_edges++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (bank_wen[4 * slice +: 4] != 4'b0000 && first_write[slice] < 0) begin
        first_write[slice] = cycle + 1;
      end
    end
    if (rsp_valid === 1'b1) begin
      responses++;
      last_response = rsp_data;
    end
  end

  // REFERENCE RESULTS
  // Every command is one aligned group of 32 bytes.
  logic [7:0] expected [32];

  function automatic logic [63:0] vector_command(input logic [4:0] op, input logic [1:0] width,
      input logic [12:0] dst, input logic [12:0] src_a, input logic [12:0] src_b, input logic [13:0] length);
    return {2'b00, length, src_b, src_a, dst, 1'b0, 1'b1, width, op};
  endfunction

  function automatic logic [15:0] halfword(input int address);
    return {spm[(address + 1) % 8192], spm[address % 8192]};
  endfunction

  task automatic compute(input logic [4:0] op, input logic [1:0] width, input int src_a, input int src_b);
    logic [31:0] word;
    logic [15:0] product;
    case ({op, width != 2'd0})
      {5'h00, 1'b0}: begin
        for (int i = 0; i < 32; i++) begin
          expected[i] = spm[(src_a + i) % 8192] + spm[(src_b + i) % 8192];
        end
      end
      {5'h10, 1'b0}: begin
        for (int i = 0; i < 32; i++) begin
          expected[i] = spm[(src_a + i) % 8192] * spm[(src_b + i) % 8192];
        end
      end
      {5'h10, 1'b1}: begin
        for (int i = 0; i < 16; i++) begin
          product = halfword(src_a + 2 * i) * halfword(src_b + 2 * i);
          expected[2 * i] = product[7:0];
          expected[2 * i + 1] = product[15:8];
        end
      end
      {5'h11, 1'b0}: begin
        for (int k = 0; k < 8; k++) begin
          word = 0;
          for (int j = 4 * k; j < 4 * k + 4; j++) begin
            word += 32'($signed(spm[(src_a + j) % 8192]) * $signed(spm[(src_b + j) % 8192]));
          end
          for (int i = 0; i < 4; i++) begin
            expected[4 * k + i] = word[8 * i +: 8];
          end
        end
      end
      {5'h11, 1'b1}: begin
        for (int k = 0; k < 8; k++) begin
          word = 0;
          for (int j = 2 * k; j < 2 * k + 2; j++) begin
            word += 32'($signed(halfword(src_a + 2 * j)) * $signed(halfword(src_b + 2 * j)));
          end
          for (int i = 0; i < 4; i++) begin
            expected[4 * k + i] = word[8 * i +: 8];
          end
        end
      end
    endcase
  endtask

  // ONE COMMAND
  int failures = 0;
  int passed = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  task automatic run_command(input string name, input string unit, input logic [4:0] op, input logic [1:0] width,
      input int dst, input int src_a, input int src_b, input int bound);
    int latency;
    int waited;
    int data_errors;
    int copy_errors;
    logic [8:0] found;

    compute(op, width, src_a, src_b);
    clear_monitor();

    // Issue
    @(negedge clk);
    cmd_data = vector_command(op, width, dst, src_a, src_b, 32);
    cmd_valid = 1'b1;
    waited = 0;
    while (accept_edge < 0 && waited < ACCEPT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (accept_edge < 0) begin
      fail($sformatf("%s: command not accepted within %0d cycles", name, ACCEPT_TIMEOUT));
      return;
    end

    // Write at the bank pins of all four slices
    waited = 0;
    while ((first_write[0] < 0 || first_write[1] < 0 || first_write[2] < 0 || first_write[3] < 0)
        && waited < WRITE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(negedge clk);

    if (unknown_wen > 0) begin
      fail($sformatf("%s: bank write enable unknown in %0d cycles", name, unknown_wen));
      return;
    end
    if (first_write[0] < 0 || first_write[1] < 0 || first_write[2] < 0 || first_write[3] < 0) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (first_write[slice] < 0) begin
          fail($sformatf("%s: no bank write in slice %0d within %0d cycles of issue", name, slice, WRITE_TIMEOUT));
        end
      end
      return;
    end
    latency = 0;
    for (int slice = 0; slice < 4; slice++) begin
      latency = first_write[slice] - accept_edge > latency ? first_write[slice] - accept_edge : latency;
    end
    if (first_write[0] != first_write[1] || first_write[0] != first_write[2] || first_write[0] != first_write[3]) begin
      $display("%s: slices write at edges %0d %0d %0d %0d after issue", name, first_write[0] - accept_edge,
        first_write[1] - accept_edge, first_write[2] - accept_edge, first_write[3] - accept_edge);
    end

    // Figure against bound
    if (latency <= bound) begin
      $display("latency: %-3s %-9s %0d cycles, bound %0d, pass", unit, name, latency, bound);
    end else begin
      $display("latency: %-3s %-9s %0d cycles, bound %0d, fail", unit, name, latency, bound);
      fail($sformatf("%s: write %0d cycles after issue, bound %0d", name, latency, bound));
    end

    // Written data, write count and response
    data_errors = 0;
    copy_errors = 0;
    for (int i = 0; i < 32; i++) begin
      found = read_byte(dst + i);
      copy_errors += found[8];
      if (found[7:0] !== expected[i]) begin
        if (data_errors == 0) begin
          $display("%s: byte %0d at 0x%04h is %h, expected %h", name, i, dst + i, found[7:0], expected[i]);
        end
        data_errors++;
      end
      spm[dst + i] = expected[i];
    end
    if (data_errors > 0) begin
      fail($sformatf("%s: %0d of 32 result bytes wrong", name, data_errors));
    end
    if (copy_errors > 0) begin
      fail($sformatf("%s: the two copies of a bank differ in %0d bytes", name, copy_errors));
    end
    if (write_edges != 1) begin
      fail($sformatf("%s: banks written at %0d edges, expected 1", name, write_edges));
    end
    if (responses != 1 || last_response[5:0] !== {1'b0, op}) begin
      fail($sformatf("%s: %0d responses, last %h", name, responses, last_response));
    end
    if (data_errors == 0 && copy_errors == 0 && write_edges == 1 && latency <= bound) begin
      passed++;
    end
  endtask

  // SEQUENCE
  // Sources are unaligned, so the source and result rotators take part. The destinations are aligned groups that
  // no source window reaches.
  int alu_bound = 12;
  int mul_bound = 14;

  initial begin
    void'($value$plusargs("alu_bound=%d", alu_bound));
    void'($value$plusargs("mul_bound=%d", mul_bound));
    preload(1);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    m_axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_command("ADD int8", "ALU", 5'h00, 2'd0, 13'h1000, 13'h0105, 13'h0a0b, alu_bound);
    run_command("MUL int8", "MUL", 5'h10, 2'd0, 13'h1040, 13'h0213, 13'h0b2e, mul_bound);
    run_command("MUL int16", "MUL", 5'h10, 2'd1, 13'h1080, 13'h0321, 13'h0c47, mul_bound);
    run_command("DOT int8", "DOT", 5'h11, 2'd0, 13'h10c0, 13'h043a, 13'h0d55, mul_bound);
    run_command("DOT int16", "DOT", 5'h11, 2'd1, 13'h1100, 13'h0542, 13'h0e69, mul_bound);

    if (failures > 0) begin
      $display("latency: %0d of 5 commands pass, %0d failures", passed, failures);
      $fatal(1);
    end
    $display("latency: 5 of 5 commands within bounds, results and responses correct");
    $finish;
  end

endmodule
