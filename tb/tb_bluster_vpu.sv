`timescale 1ns/1ps

module tb_bluster_vpu;
  import vpu_pkg::*;
  import vpu_model_pkg::*;
  import vpu_axil_pkg::*;

  // CLOCKS AND RESETS
  logic   clk;
  logic   ctrl_clk_en;
  logic   ctrl_open;
  logic   ctrl_clk;       // the bench's copy of the control clock
  logic   rst_n;
  logic   ctrl_rst_n;
  logic   m_axi_rst_n;
  longint cycle;
  real    period_ns;

  // PORTS
  logic          cmd_valid;
  logic          cmd_ready;
  logic [63:0]   cmd_data;
  logic          rsp_valid;
  logic          rsp_ready;
  logic [31:0]   rsp_data;

  logic [0:0]    m_axi_awid;
  logic [31:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic [127:0]  m_axi_wdata;
  logic [15:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [0:0]    m_axi_bid;
  logic [1:0]    m_axi_bresp;
  logic          m_axi_bvalid;
  logic          m_axi_bready;
  logic [0:0]    m_axi_arid;
  logic [31:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [0:0]    m_axi_rid;
  logic [127:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          m_axi_rvalid;
  logic          m_axi_rready;

  logic [11:0]   s_axil_awaddr;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;

  logic          scan_en;
  logic          scan_mode;
  logic [21:0]   scan_in;
  logic [21:0]   scan_out;

  // TIMING
  // First write into the idle engine
  localparam int ALU_WRITE_EDGE = 11;
  localparam int MUL_WRITE_EDGE = (MUL_LANES == 8) ? 13 : 14;
  localparam int ALU_WRITE_BOUND = 12;
  localparam int MUL_WRITE_BOUND = 14;
  localparam int SPM_UNITS = SPM_BYTES / 16;

  // ALU opcodes in encoding order
  localparam logic [4:0] ALU_OPS [15] = '{OP_ADD, OP_SUB, OP_MIN, OP_MAX, OP_MINU, OP_MAXU, OP_AND, OP_OR, OP_XOR,
                                         OP_SLL, OP_SRL, OP_SRA, OP_SEQ, OP_SLT, OP_SLTU};
  localparam logic [4:0] RESERVED_OPS [12] = '{5'h0F, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17, 5'h1A, 5'h1B,
                                              5'h1C, 5'h1D, 5'h1E};

  vpu_model model;
  int       errors;
  string    test;
  longint   cycle_limit;

  // DESIGN
  assign scan_en = 1'b0;
  assign scan_in = '0;

  bluster_vpu dut (.*);

  vpu_l2_model l2 (.link_rst_n(m_axi_rst_n), .*);

  vpu_axil_manager axil (.*);

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Control clock phase
  initial begin
    cycle = 0;
    ctrl_clk_en = 1'b0;
    ctrl_open = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctrl_clk_en <= !ctrl_clk_en;
  end

  always @(negedge clk)
    ctrl_open <= ctrl_clk_en;

  assign ctrl_clk = clk & ctrl_open;

  // CORE PORT AGENT
  typedef struct {
    bit [63:0] command;
    int        gap;           // idle cycles before it is offered
  } outgoing_t;

  typedef struct {
    bit [31:0] data;
    bit [4:0]  op;
    longint    index;         // command number since the core reset
    longint    transfer_cycle;
    longint    seen_cycle;    // edge that first sampled it valid
    bit        either_error;  // the error bit may come set or clear
  } owed_t;

  outgoing_t to_send [$];
  bit [63:0] offered;               // on cmd_data until it is taken
  bit        offering;
  owed_t     owed [$];
  owed_t     answered [$];          // responses taken, cleared by the runs that time them
  bit        hold_commands;
  bit        skip_model;            // transfers left out of the model
  bit        rsp_hold;
  int        rsp_ready_percent;
  longint    sent;                  // commands transferred since the core reset
  longint    responded_through;     // index of the last command answered
  longint    taken_transfer_cycle;  // of the command whose response was taken last
  longint    taken_seen_cycle;
  longint    last_response_taken;
  longint    responses_taken;
  longint    reset_release_cycle;   // edge that first sampled rst_n high
  longint    first_transfer_cycle;  // first transfer after that edge
  longint    marked_transfer_cycle; // set to -1 by a run, then holds the cycle of the next transfer
  longint    longest_handshake_gap; // edges between response handshakes, from the last clear
  bit        core_known;            // the core reset has acted once
  bit        core_reset_q;
  bit        rsp_waiting;
  logic [31:0] rsp_held;

  initial begin
    errors = 0;
    model = new();
    hold_commands = 1'b0;
    skip_model = 1'b0;
    rsp_hold = 1'b0;
    rsp_ready_percent = 100;
    sent = 0;
    responded_through = -1;
    taken_transfer_cycle = -1;
    taken_seen_cycle = -1;
    last_response_taken = -1;
    responses_taken = 0;
    reset_release_cycle = -1;
    first_transfer_cycle = -1;
    marked_transfer_cycle = 0;
    longest_handshake_gap = 0;
    core_known = 1'b0;
    core_reset_q = 1'b0;
    rsp_waiting = 1'b0;
    offering = 1'b0;
    offered = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b0;
  end

  always @(posedge clk) begin
    bit transfer;
    bit taken;
    transfer = cmd_valid && cmd_ready === 1'b1;
    taken = rsp_valid === 1'b1 && rsp_ready;

    if (core_known && core_reset_q) begin
      if (cmd_ready !== 1'b0 || rsp_valid !== 1'b0)
        fail("cmd_ready or rsp_valid high while the core is in reset");
    end else if (core_known) begin
      if ($isunknown({cmd_ready, rsp_valid}))
        fail("unknown cmd_ready or rsp_valid");
      if (!cmd_ready && sent - (responded_through + 1) < QUEUE_DEPTH)
        fail($sformatf("cmd_ready low with at most %0d commands queued", sent - (responded_through + 1)));
      if (rsp_waiting && (!rsp_valid || rsp_data !== rsp_held))
        fail("response withdrawn or changed before its handshake");
      if (rsp_valid && owed.size() == 0)
        fail($sformatf("response 0x%08h with none owed", rsp_data));

      // A DMA command or WAIT that is the last one sent owes no AXI4 transfer once it has answered.
      if (rsp_valid && !rsp_waiting && owed.size() != 0) begin
        owed[0].seen_cycle = cycle;
        if ((is_dma(owed[0].op) || owed[0].op == OP_WAIT) && owed[0].index == sent - 1)
          if (l2.busy_after_reset() || l2.last_r_cycle >= cycle || l2.last_b_cycle >= cycle)
            fail($sformatf("response of opcode 0x%02h while AXI4 transfers are owed", owed[0].op));
      end

      if (taken && owed.size() != 0) begin
        bit [31:0] mask;
        mask = owed[0].either_error ? ~(32'h1 << RSP_ERROR) : '1;
        if ((rsp_data & mask) !== (owed[0].data & mask))
          fail($sformatf("response 0x%08h, expected 0x%08h", rsp_data, owed[0].data));
        owed[0].data = rsp_data;
        if (last_response_taken >= 0 && cycle - last_response_taken > longest_handshake_gap)
          longest_handshake_gap = cycle - last_response_taken;
        responded_through = owed[0].index;
        taken_transfer_cycle = owed[0].transfer_cycle;
        taken_seen_cycle = owed[0].seen_cycle;
        last_response_taken = cycle;
        responses_taken++;
        answered.push_back(owed.pop_front());
      end
      rsp_waiting = rsp_valid && !rsp_ready;
      rsp_held = rsp_data;

      if (transfer) begin
        bit [31:0] response;
        if (!skip_model && model.execute(offered, response))
          owed.push_back('{data: response, op: command_op(offered), index: sent, transfer_cycle: cycle,
                           seen_cycle: -1, either_error: 1'b0});
        if (first_transfer_cycle < 0)
          first_transfer_cycle = cycle;
        if (marked_transfer_cycle < 0)
          marked_transfer_cycle = cycle;
        sent++;
        offering = 1'b0;
      end
    end

    // Dropped by the core reset
    if (!rst_n) begin
      if (!core_reset_q) begin
        model.core_reset();
        owed.delete();
        sent = 0;
        responded_through = -1;
        last_response_taken = -1;
      end
      rsp_waiting = 1'b0;
      core_known = 1'b1;
      first_transfer_cycle = -1;
    end else if (core_reset_q)
      reset_release_cycle = cycle;
    core_reset_q = !rst_n;

    // Next offer
    if (!offering && to_send.size() != 0 && !hold_commands) begin
      if (to_send[0].gap > 0)
        to_send[0].gap--;
      else begin
        offered = to_send.pop_front().command;
        offering = 1'b1;
      end
    end
    cmd_valid <= offering;
    cmd_data <= offering ? offered : {$urandom, $urandom};
    rsp_ready <= !rsp_hold && $urandom_range(99, 0) < rsp_ready_percent;
  end

  // Dropped by the control reset
  always @(posedge ctrl_clk)
    if (!ctrl_rst_n)
      model.control_reset();

  // COMMANDS
  task automatic send(bit [63:0] command, int gap = 0);
    to_send.push_back('{command: command, gap: gap});
  endtask

  // Ignored command bits are random
  task automatic send_vector(bit [4:0] op, bit [1:0] width, int dst, int src_a, int src_b, int length,
                             bit respond = 1'b0, bit sum = 1'b0, int gap = 0);
    bit [63:0] command = vector_command(op, width, dst, src_a, src_b, length, respond, sum);
    command[63:62] = 2'($urandom);
    send(command, gap);
  endtask

  task automatic send_dma(bit [4:0] op, int spm, int units, bit [31:0] l2_address, bit respond = 1'b0,
                          int gap = 0);
    bit [63:0] command = dma_command(op, spm, units, l2_address, respond);
    command[6:5] = 2'($urandom);
    command[CMD_SUM] = 1'($urandom);
    command[CMD_L2_LSB +: 4] = 4'($urandom);
    send(command, gap);
  endtask

  task automatic send_wait(bit respond = 1'b1);
    bit [63:0] command = '0;
    command[CMD_OP_LSB +: 5] = OP_WAIT;
    command[CMD_RESPOND] = respond;
    send(command);
  endtask

  // All responses taken
  task automatic drain(int limit = 20000);
    int waited = 0;
    while (to_send.size() != 0 || offering || owed.size() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d commands unsent and %0d responses owed after %0d cycles", to_send.size(),
                       owed.size(), limit));
        return;
      end
    end
  endtask

  // Every earlier command complete
  task automatic sync(int limit = 20000);
    send_wait(1'b1);
    drain(limit);
    model.checkpoint();
  endtask

  // L2 AND SCRATCHPAD IMAGES
  bit [31:0] l2_next_region = 32'h0100_0000;

  // Untouched L2 range
  function automatic bit [31:0] fresh_l2(int bytes);
    bit [31:0] address = l2_next_region;
    l2_next_region += (bytes + 32'h0FFF) & ~32'h0FFF;
    return address;
  endfunction

  function automatic void fill_l2(bit [31:0] address, bit [127:0] data);
    l2.poke(beat_t'(address[31:4]), data);
    model.l2_write(beat_t'(address[31:4]), data, 16'h0);
  endfunction

  function automatic void set_l2_error(bit [31:0] address, bit [1:0] response);
    l2.set_error(block_t'(address[31:8]), response);
    model.l2_error[block_t'(address[31:8])] = response;
  endfunction

  task automatic compare_l2();
    int mismatches;
    mismatches = l2.compare(model);
    if (mismatches != 0)
      fail($sformatf("%0d L2 bytes differ from the model", mismatches));
    if (l2.beats_read != model.beats_in || l2.beats_written != model.beats_out)
      fail($sformatf("AXI4 moved %0d read and %0d write beats, the commands ask for %0d and %0d",
                     l2.beats_read, l2.beats_written, model.beats_in, model.beats_out));
  endtask

  // Scratchpad check through L2
  task automatic check_spm(int limit = 20000);
    send_wait(1'b0);
    send_dma(OP_DMA_OUT, 0, SPM_UNITS, fresh_l2(SPM_BYTES));
    sync(limit);
    compare_l2();
  endtask

  task automatic load_spm(int spm, int units, int limit = 20000);
    send_wait(1'b0);
    send_dma(OP_DMA_IN, spm, units, fresh_l2(16 * units));
    sync(limit);
  endtask

  // RESETS
  // A nonblocking assignment in a task acts as a blocking one in Verilator, so inputs driven from a run change
  // a quarter period after the edge.
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  // The link may stay in reset for link_delay cycles after the other two
  task automatic power_on(int length = 6, int link_delay = 0);
    @(posedge ctrl_clk);
    settle();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    m_axi_rst_n = 1'b0;
    repeat (length) @(posedge ctrl_clk);
    settle();
    l2.clear_figures();
    model.beats_in = 0;
    model.beats_out = 0;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    if (link_delay > 0) begin
      repeat (link_delay) @(posedge clk);
      settle();
    end
    m_axi_rst_n = 1'b1;
  endtask

  task automatic core_reset(int length = 3);
    @(posedge clk);
    settle();
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    settle();
    rst_n = 1'b1;
  endtask

  // Link and L2 reset alone, from the current cycle
  task automatic link_reset(int length);
    m_axi_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    settle();
    m_axi_rst_n = 1'b1;
  endtask

  task automatic control_reset(int length);
    @(posedge ctrl_clk);
    settle();
    ctrl_rst_n = 1'b0;
    repeat (length) @(posedge ctrl_clk);
    settle();
    ctrl_rst_n = 1'b1;
  endtask

  // Beat counts restart
  task automatic forget_dma_figures();
    l2.clear_figures();
    model.beats_in = 0;
    model.beats_out = 0;
  endtask

  // REGISTERS
  task automatic register_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit dropped;
    int accepted;
    longint accept_cycle;
    axil.read(address, data, response, dropped, accepted, accept_cycle);
    if (dropped)
      fail($sformatf("read of 0x%03h dropped", address));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                output logic [1:0] response);
    bit dropped;
    int accepted;
    longint accept_cycle;
    axil.write(address, data, strobe, TOGETHER, response, dropped, accepted, accept_cycle);
    if (dropped)
      fail($sformatf("write of 0x%03h dropped", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    register_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                                 logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    register_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected_response));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h is 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                     expected, mask));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected_response);
    logic [1:0] response;
    register_write(address, data, strobe, response);
    void'(model.register_write(address, data, strobe));
    if (response !== expected_response)
      fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, response, expected_response));
  endtask

  // Write with the response and effect from the model
  task automatic checked_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                               write_order_t order = TOGETHER);
    logic [1:0] response;
    logic [1:0] expected;
    bit         dropped;
    int         accepted;
    longint     accept_cycle;
    axil.write(address, data, strobe, order, response, dropped, accepted, accept_cycle);
    if (dropped) begin
      fail($sformatf("write of 0x%03h dropped", address));
      return;
    end
    expected = model.register_write(address, data, strobe);
    if (response !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h (%s) answered %0d, expected %0d", data, address, order.name(),
                     response, expected));
  endtask

  // Registers at idle. DONE_COUNT may trail by a few cycles, so the reads wait.
  task automatic expect_idle_registers();
    repeat (8) @(posedge clk);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_ERROR, model.error_value());
    expect_register(REG_DONE_COUNT, model.done_count);
  endtask

  // Every register at idle
  task automatic expect_register_file();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONFIG, model.config_value());
    expect_register(REG_SCRATCH, model.scratch);
    expect_idle_registers();
  endtask

  // LATENCY
  // Write edge of one command
  task automatic check_latency(bit [63:0] command, int write_edge, int bound, string name);
    int groups;
    int spacing;
    int measured;
    sync();
    groups = (command[CMD_LEN_LSB +: LEN_W] == 0) ? 1 : (int'(command[CMD_LEN_LSB +: LEN_W]) + 31) / 32;
    spacing = (command_op(command) inside {OP_MUL, OP_DOT} && MUL_LANES != 8) ? 2 : 1;
    send(command | (64'h1 << CMD_RESPOND));
    drain();
    measured = int'(taken_seen_cycle - taken_transfer_cycle) - 2 - (groups - 1) * spacing;
    $display("latency %s: write at edge %0d", name, measured);
    if (measured != write_edge)
      fail($sformatf("%s writes at edge %0d, expected %0d", name, measured, write_edge));
    if (measured > bound)
      fail($sformatf("%s writes at edge %0d, over the bound of %0d", name, measured, bound));
    model.checkpoint();
  endtask

  // Back-to-back commands
  task automatic check_back_to_back(bit [4:0] op, int groups, int count, int write_edge, string name);
    longint first_transfer;
    int     spacing = (op == OP_MUL && MUL_LANES != 8) ? 2 : 1;
    sync();
    answered.delete();
    for (int index = 0; index < count; index++)
      send_vector(op, W8, 'h100 * index + pick(0, 31), 'h1000 + 'h100 * index + pick(0, 31),
                  'h1800 + 'h100 * index + pick(0, 31), 32 * groups - pick(0, 31), 1'b1);
    drain();
    first_transfer = answered[0].transfer_cycle;
    foreach (answered[index]) begin
      longint expected = first_transfer + spacing * ((index + 1) * groups - 1) + write_edge + 2;
      if (answered[index].transfer_cycle != first_transfer + index)
        fail($sformatf("%s: command %0d taken at edge %0d", name, index,
                       answered[index].transfer_cycle - first_transfer));
      if (answered[index].seen_cycle != expected)
        fail($sformatf("%s: response %0d valid at edge %0d, expected %0d", name, index,
                       answered[index].seen_cycle - first_transfer, expected - first_transfer));
    end
    model.checkpoint();
  endtask

  // RANDOM CHOICES
  function automatic int pick(int low, int high);
    return $urandom_range(high, low);
  endfunction

  function automatic int spm_address();
    return pick(0, SPM_BYTES - 1);
  endfunction

  // CONSTANT AXI4 FIELDS
  // Checked in every cycle from the end of the first power-on, also before the first burst and in later
  // resets. Each field reports only its first wrong cycle. The link_reset run starts every register at all
  // ones, so that a field held in a register that no reset clears shows up there.
  bit constants_checked = 1'b0;
  bit constant_reported [10] = '{default: 1'b0};

  function automatic void check_constant(int index, string field, logic [3:0] value, logic [3:0] expected);
    if (value !== expected && !constant_reported[index]) begin
      constant_reported[index] = 1'b1;
      fail($sformatf("%s is %b, constant %b", field, value, expected));
    end
  endfunction

  always @(posedge clk)
    if (constants_checked) begin
      check_constant(0, "m_axi_araddr[3:0]", m_axi_araddr[3:0], 4'h0);
      check_constant(1, "m_axi_awaddr[3:0]", m_axi_awaddr[3:0], 4'h0);
      check_constant(2, "m_axi_arlen[7:4]", m_axi_arlen[7:4], 4'h0);
      check_constant(3, "m_axi_awlen[7:4]", m_axi_awlen[7:4], 4'h0);
      check_constant(4, "m_axi_arsize", {1'b0, m_axi_arsize}, 4'h4);
      check_constant(5, "m_axi_awsize", {1'b0, m_axi_awsize}, 4'h4);
      check_constant(6, "m_axi_arburst", {2'b0, m_axi_arburst}, 4'h1);
      check_constant(7, "m_axi_awburst", {2'b0, m_axi_awburst}, 4'h1);
      check_constant(8, "m_axi_arid", {3'b0, m_axi_arid}, 4'h0);
      check_constant(9, "m_axi_awid", {3'b0, m_axi_awid}, 4'h0);
    end

  // RUNS
  `include "vpu_runs.svh"

  initial begin
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    m_axi_rst_n = 1'b1;
    scan_mode = 1'b0;
    cycle_limit = 100000;
    if (!$value$plusargs("test=%s", test))
      test = "alu";
    void'($value$plusargs("cycles=%d", cycle_limit));
    power_on();
    constants_checked = 1'b1;
    case (test)
      "alu":           run_alu();
      "dot":           run_dot();
      "order":         run_order();
      "dma":           run_dma();
      "response":      run_response();
      "reset_core":    run_reset_core();
      "reset_ctrl":    run_reset_ctrl();
      "reset_both":    run_reset_both();
      "workload":      run_workload();
      "refused_write": run_refused_write();
      "refused_reset": run_refused_reset();
      "link_reset":    run_link_reset();
      default:         fail($sformatf("no run named %s", test));
    endcase
    finish();
  end

  task automatic finish();
    repeat (20) @(posedge clk);
    if (l2.busy_after_reset() || l2.owed_from_reset() != 0)
      fail("AXI4 transfers still owed at the end of the run");
    if (l2.errors != 0 || axil.errors != 0)
      errors++;
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #1;
    while (cycle < cycle_limit)
      @(posedge clk);
    $display("BENCH FAIL: watchdog, run %s still going after %0d cycles", test, cycle_limit);
    $finish;
  end

endmodule
