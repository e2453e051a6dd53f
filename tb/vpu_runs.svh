  // SHARED SEQUENCES
  function automatic int random_length();
    int dice = pick(0, 99);
    if (dice < 70)
      return pick(1, 100);
    if (dice < 92)
      return pick(101, 600);
    return pick(601, 2000);
  endfunction

  // Random vector command
  task automatic send_random_vector(bit [4:0] op, bit [1:0] width, int gap_max = 2);
    int dst = spm_address();
    int src_a = spm_address();
    int src_b = spm_address();
    int dice = pick(0, 99);
    if (dice < 10)
      src_a = dst;
    else if (dice < 30)
      src_a = dst + pick(0, 80) - 40;
    if (pick(0, 99) < 15)
      src_b = src_a;
    send_vector(op, width, dst, src_a, src_b, random_length(), pick(0, 1), pick(0, 1), pick(0, gap_max));
  endtask

  // Boundary element values
  task automatic load_boundary_pattern();
    bit [31:0] words [12] = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_8000,
                              32'h0000_FFFF, 32'h0000_0080, 32'h0000_001F, 32'h0000_0020, 32'h8080_7F7F,
                              32'h0101_FFFF};
    bit [31:0] address = fresh_l2(SPM_BYTES);
    for (int beat = 0; beat < SPM_UNITS; beat++) begin
      bit [127:0] data;
      for (int word = 0; word < 4; word++)
        data[32*word +: 32] = words[pick(0, 11)];
      fill_l2(address + 16 * beat, data);
    end
    send_wait(1'b0);
    send_dma(OP_DMA_IN, 0, SPM_UNITS, address);
    sync();
  endtask

  // ERROR bits 2:0 from a reserved opcode and AXI4 errors on a load and a store
  task automatic raise_core_errors();
    bit [63:0] reserved = 64'h0;
    bit [31:0] errored = fresh_l2(1024);
    reserved[CMD_OP_LSB +: 5] = 5'h1B;
    set_l2_error(errored, DECERR);
    send(reserved);
    send_dma(OP_DMA_IN, 'h1000, 4, errored, 1'b1);
    send_dma(OP_DMA_OUT, 'h1000, 4, errored + 'h40, 1'b1);
    sync();
  endtask

  // ALU
  task automatic run_alu();
    l2.ready_percent = 80;
    rsp_ready_percent = 70;
    load_spm(0, SPM_UNITS);

    check_latency(vector_command(OP_ADD, W8, 'h100, 'h200, 'h300, 32), ALU_WRITE_EDGE, ALU_WRITE_BOUND,
                  "ALU aligned");
    check_latency(vector_command(OP_XOR, W32, 'h123, 'h2F7, 'h45, 17), ALU_WRITE_EDGE, ALU_WRITE_BOUND,
                  "ALU unaligned");
    check_latency(vector_command(OP_SUB, W16, 'h401, 'h522, 'h613, 96), ALU_WRITE_EDGE, ALU_WRITE_BOUND,
                  "ALU three groups");
    check_latency(vector_command(OP_MUL, W8, 'h700, 'h811, 'h933, 32), MUL_WRITE_EDGE, MUL_WRITE_BOUND,
                  "MUL int8");
    check_latency(vector_command(OP_MUL, W16, 'hA05, 'hB00, 'hC07, 64), MUL_WRITE_EDGE, MUL_WRITE_BOUND,
                  "MUL int16");

    // Every operation and width
    for (int round = 0; round < 3; round++) begin
      if (round == 1)
        load_boundary_pattern();
      if (round == 2)
        load_spm(0, SPM_UNITS);
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        foreach (ALU_OPS[index])
          for (int width = 0; width < 4; width++)
            send_random_vector(ALU_OPS[index], 2'(width));
        for (int width = 0; width < 4; width++)
          send_random_vector(OP_MUL, 2'(width));
      end
      check_spm();
    end

    // Address wrap
    for (int index = 0; index < 8; index++)
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), SPM_BYTES - pick(1, 40), SPM_BYTES - pick(1, 40),
                  SPM_BYTES - pick(1, 200), pick(41, 300), 1'b1);
    send_vector(OP_MUL, W16, SPM_BYTES - 7, SPM_BYTES - 33, 5, 90, 1'b1);

    // In place and overlapping
    foreach (ALU_OPS[index]) begin
      int dst = spm_address();
      int offsets [8] = '{0, 1, 5, 31, 32, 33, -1, -33};
      send_vector(ALU_OPS[index], 2'(pick(0, 3)), dst, dst + offsets[index % 8], dst + offsets[(index + 3) % 8],
                  pick(64, 400), pick(0, 1));
    end
    send_vector(OP_MUL, W8, 'h321, 'h320, 'h321, 300);
    send_vector(OP_ADD, W32, 'h1000, 'h0FFF, 'h1001, 256);

    // Long vectors
    send_vector(OP_ADD, W8, 'h0A3, 'h10A3, 'h08A8, 16383, 1'b1);
    send_vector(OP_SRA, W16, 'h1234, 'h0234, 'h1F00, 5000);
    send_vector(OP_MUL, W16, 'h0777, 'h1777, 'h1000, 3001, 1'b1);
    check_spm();
  endtask

  // DOT
  task automatic send_zero_length(int kind);
    case (kind)
      0: send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), spm_address(), spm_address(), spm_address(), 0, 1'b1);
      1: send_vector(OP_MUL, 2'(pick(0, 3)), spm_address(), spm_address(), spm_address(), 0, 1'b1);
      2: send_vector(OP_DOT, 2'(pick(0, 3)), spm_address(), spm_address(), spm_address(), 0, 1'b1, pick(0, 1));
      3: send_dma(OP_DMA_IN, spm_address(), 0, fresh_l2(16), 1'b1);
      default: send_dma(OP_DMA_OUT, spm_address(), 0, fresh_l2(16), 1'b1);
    endcase
  endtask

  task automatic run_dot();
    int lengths [14] = '{0, 9, 40, 75, 1, 2, 3, 31, 32, 33, 64, 129, 500, 2000};
    rsp_ready_percent = 80;
    load_spm(0, SPM_UNITS);

    check_latency(vector_command(OP_DOT, W8, 'h140, 'h200, 'h300, 32), MUL_WRITE_EDGE, MUL_WRITE_BOUND, "DOT int8");
    check_latency(vector_command(OP_DOT, W16, 'h404, 'h219, 'h3F3, 75, 1'b0, 1'b1), MUL_WRITE_EDGE, MUL_WRITE_BOUND,
                  "DOT int16 sum");

    // Nonzero bytes past the end
    for (int width = 0; width < 4; width++)
      for (int sum = 0; sum < 2; sum++) begin
        foreach (lengths[index]) begin
          send_vector(OP_DOT, 2'(width), spm_address(), spm_address(), spm_address(), lengths[index], pick(0, 1),
                      sum[0], pick(0, 1));
          if (index % 3 == 0)
            send_zero_length(pick(0, 4));
        end
        check_spm();
      end

    // Long DOTs
    send_vector(OP_DOT, W8, 'h0013, 'h0100, 'h1100, 16383, 1'b1, 1'b1);
    send_vector(OP_DOT, W16, 'h1FF7, 'h0222, 'h0A01, 5555, 1'b1);
    send_vector(OP_DOT, W8, 'h0C01, 'h0C01, 'h0C01, 4321, 1'b0, 1'b0);

    // Empty commands
    for (int kind = 0; kind < 5; kind++) begin
      send_vector(ALU_OPS[pick(0, 14)], W8, spm_address(), spm_address(), spm_address(), pick(1, 64), 1'b1);
      send_zero_length(kind);
    end

    // Reserved opcodes
    foreach (RESERVED_OPS[index]) begin
      bit [63:0] command = {$urandom, $urandom};
      command[CMD_OP_LSB +: 5] = RESERVED_OPS[index];
      command[CMD_RESPOND] = index % 4 != 3;
      send(command);
    end
    sync();
    expect_idle_registers();
    expect_write(REG_ERROR, 32'h4, 4'hF, OKAY);
    model.error_bits = 3'b0;
    expect_register(REG_ERROR, 32'h0);
    check_spm();
  endtask

  // ORDER
  task automatic run_order();
    rsp_ready_percent = 90;
    load_spm(0, SPM_UNITS);

    // Short latency after long
    for (int trial = 0; trial < 16; trial++) begin
      int dst = spm_address();
      int other = spm_address();
      sync();
      case (trial % 4)
        0: begin
          send_vector(OP_MUL, 2'(pick(0, 1)), dst, spm_address(), spm_address(), 32);
          send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), dst, spm_address(), spm_address(), 32, 1'b1);
        end
        1: begin
          send_vector(OP_DOT, 2'(pick(0, 1)), dst, spm_address(), spm_address(), 32);
          send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), dst, spm_address(), spm_address(), 32, 1'b1);
        end
        2: begin
          send_vector(OP_DOT, W8, dst, spm_address(), spm_address(), pick(1, 64), 1'b0, 1'b1);
          send_vector(OP_XOR, W8, dst & ~3, spm_address(), spm_address(), 4, 1'b1);
        end
        default: begin
          send_vector(OP_MUL, W8, dst, spm_address(), spm_address(), 32);
          send_vector(OP_ADD, W16, other, dst, dst + 1, 32, 1'b1);
          send_vector(OP_DOT, W8, dst + 3, dst, other, 32);
          send_vector(OP_SUB, W8, other, dst + 3, dst, 32, 1'b1);
        end
      endcase
    end
    for (int index = 0; index < 12; index++)
      send_vector((index % 2 == 0) ? OP_MUL : OP_SUB, W8, 'h1C3, spm_address(), spm_address(), 32, index == 11);
    check_spm();

    // Alignments between DMA rows
    for (int index = 0; index < 60; index++) begin
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'hF80), pick(0, 'hF80), pick(0, 'hF80),
                  pick(1, 64), pick(0, 1));
      if (index % 4 == 0)
        send_dma(OP_DMA_IN, 'h1000 + pick(0, 'hC00), pick(1, 24), fresh_l2(16 * 24), pick(0, 1));
      if (index % 9 == 0)
        send_vector(OP_MUL, 2'(pick(0, 1)), pick(0, 'hF80), pick(0, 'hF80), pick(0, 'hF80), pick(1, 64));
    end
    check_spm();

    // Mixed traffic with L2 stalls, vector bytes below 4 KiB and DMA bytes above
    l2.ready_percent = 70;
    l2.read_gap_percent = 10;
    rsp_ready_percent = 60;
    for (int index = 0; index < 300; index++) begin
      int dice = pick(0, 99);
      if (dice < 12)
        send_dma(OP_DMA_IN, 'h1000 + pick(0, 'hD80), pick(0, 40), fresh_l2(16 * 40), pick(0, 1), pick(0, 3));
      else if (dice < 20)
        send_dma(OP_DMA_OUT, 'h1000 + pick(0, 'hD80), pick(0, 40), fresh_l2(16 * 40), pick(0, 1), pick(0, 3));
      else if (dice < 23)
        send_wait(pick(0, 1));
      else if (dice < 33)
        send_vector(OP_DOT, 2'(pick(0, 3)), pick(0, 'hFC0), pick(0, 'hF00), pick(0, 'hF00), pick(0, 256), pick(0, 1),
                    pick(0, 1), pick(0, 2));
      else
        send_vector((dice < 45) ? OP_MUL : ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'hF00), pick(0, 'hF00),
                    pick(0, 'hF00), pick(0, 256), pick(0, 1), pick(0, 1), pick(0, 2));
    end
    check_spm();
    l2.ready_percent = 100;
    l2.read_gap_percent = 0;
    rsp_ready_percent = 90;

    // DMA store then load
    l2.write_latency = 60;
    begin
      bit [31:0] shared_range = fresh_l2(2048);
      sync();
      send_dma(OP_DMA_OUT, 'h0013, 128, shared_range);
      send_dma(OP_DMA_IN, 'h1000, 128, shared_range, 1'b1);
      send_dma(OP_DMA_IN, 'h1805, 64, fresh_l2(1024));
      send_dma(OP_DMA_OUT, 'h1805, 64, fresh_l2(1024), 1'b1);
      send_dma(OP_DMA_OUT, 'h0100, 16, shared_range + 'h400);
      send_dma(OP_DMA_IN, 'h0F00, 16, shared_range + 'h400);
    end
    check_spm();
    l2.write_latency = 1;
  endtask

  // DMA
  // A DMA command under a vector stream must finish within the time of its rows taken one by one, each after
  // the aging limit.
  task automatic dma_under_stream(bit [4:0] op, int kind);
    int       units = 64;
    int       rows = (units + 1) / 2;
    longint   bound;
    longint   elapsed;
    int       count = (kind == 2) ? 24 : 56;
    longint   dma_seen;
    longint   taken;
    sync();
    l2.clear_figures();
    model.beats_in = 0;
    model.beats_out = 0;
    taken = responses_taken;
    send_dma(op, 'h1000 + pick(0, 'hBFF), units, fresh_l2(16 * units), 1'b1);
    for (int index = 0; index < count; index++) begin
      bit respond = index == count - 1;
      case (kind)
        0: send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'h3FF), 'h800 + pick(0, 'h3DF),
                       'h800 + pick(0, 'h3DF), 1024, respond);
        1: send_vector((index % 2 == 0) ? OP_MUL : ALU_OPS[pick(0, 14)], 2'(pick(0, 1)), pick(0, 'h3FF),
                       'h800 + pick(0, 'h3DF), 'h800 + pick(0, 'h3DF), 1024, respond);
        default: send_vector(OP_DOT, W8, 'hC00 + 32 * pick(0, 15), 'h000, 'h400, 2048, respond);
      endcase
    end
    while (responses_taken == taken)
      @(posedge clk);
    dma_seen = taken_seen_cycle;
    elapsed = taken_seen_cycle - taken_transfer_cycle;
    if (kind == 2) begin
      // DOT groups leave write slots free, so the rows follow the R beats closely
      elapsed = taken_seen_cycle - l2.last_r_cycle;
      bound = DMA_AGE + SLOTS;
    end else
      bound = rows * (DMA_AGE + SLOTS) + 2 * units + 100;
    drain(40000);
    $display("DMA %s under stream %0d: %0d cycles, bound %0d, stream ends %0d cycles later",
             (op == OP_DMA_IN) ? "in" : "out", kind, elapsed, bound, taken_seen_cycle - dma_seen);
    if (elapsed > bound)
      fail($sformatf("DMA under a vector stream took %0d cycles, bound %0d", elapsed, bound));
    if (taken_seen_cycle - dma_seen < 100)
      fail("vector stream ended with the DMA command, so the bound was not tested");
  endtask

  task automatic run_dma();
    int units_list [19] = '{1, 2, 3, 5, 15, 16, 17, 31, 32, 33, 64, 100, 255, 256, 257, 300, 511, 512, 1023};
    bit [31:0] errored;
    rsp_ready_percent = 80;
    l2.ready_percent = 60;
    l2.long_stalls = 1'b1;
    l2.read_gap_percent = 20;
    l2.latency_spread = 8;
    load_spm(0, SPM_UNITS, 60000);

    // Lengths and alignments
    foreach (units_list[index]) begin
      int units = units_list[index];
      bit [31:0] address = fresh_l2(16 * units + 'h1000) + 'h1000 - 16 * pick(0, 40);
      send_dma((index % 3 == 1) ? OP_DMA_OUT : OP_DMA_IN, spm_address(), units, address, pick(0, 1));
      if (index % 5 == 4)
        check_spm(60000);
    end
    check_spm(60000);

    // STATUS during DMA
    sync(60000);
    l2.hold_ar = 1'b1;
    send_dma(OP_DMA_IN, spm_address(), 40, fresh_l2(640), 1'b1);
    repeat (40) @(posedge clk);
    begin
      logic [31:0] status;
      read_register(REG_STATUS, status);
      if (status[1:0] !== 2'b11 || status[2] !== 1'b0)
        fail($sformatf("STATUS 0x%08h during a DMA command", status));
    end
    l2.hold_ar = 1'b0;
    sync(60000);

    // AXI4 error responses
    errored = fresh_l2(4096);
    set_l2_error(errored + 'h100, SLVERR);
    set_l2_error(errored + 'h300, DECERR);
    set_l2_error(errored + 'h800, SLVERR);
    send_dma(OP_DMA_IN, 'h0101, 64, errored, 1'b1);
    send_dma(OP_DMA_IN, 'h1900, 16, errored + 'h400, 1'b1);
    send_dma(OP_DMA_OUT, 'h0040, 64, errored + 'h600, 1'b1);
    sync(60000);
    expect_idle_registers();
    expect_write(REG_ERROR, 32'h1, 4'hF, OKAY);
    model.error_bits[0] = 1'b0;
    expect_register(REG_ERROR, {29'h0, model.error_bits});
    expect_write(REG_ERROR, 32'h2, 4'hF, OKAY);
    model.error_bits[1] = 1'b0;
    expect_register(REG_ERROR, 32'h0);
    check_spm(60000);

    // Streams
    l2.long_stalls = 1'b0;
    l2.ready_percent = 100;
    l2.read_gap_percent = 0;
    l2.latency_spread = 2;
    rsp_ready_percent = 100;
    dma_under_stream(OP_DMA_IN, 0);
    dma_under_stream(OP_DMA_OUT, 0);
    dma_under_stream(OP_DMA_IN, 1);
    dma_under_stream(OP_DMA_OUT, 1);
    dma_under_stream(OP_DMA_IN, 2);
    check_spm();
  endtask

  // RESPONSES
  task automatic run_response();
    logic [31:0] status;
    longint      base;
    longint      taken_before;
    load_spm(0, SPM_UNITS);

    // Partly full counts
    sync();
    rsp_hold = 1'b1;
    for (int index = 0; index < RSP_DEPTH + 9; index++)
      send_vector(OP_ADD, W8, pick(0, 'h7FF), 'h800 + pick(0, 'h7DF), 'h800 + pick(0, 'h7DF), pick(1, 32),
                  index < RSP_DEPTH - 5 || index >= RSP_DEPTH);
    repeat (150) @(posedge clk);
    read_register(REG_STATUS, status);
    if (status[14:8] !== 7'd4 || status[20:16] !== 5'(RSP_DEPTH) || status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h with 16 responses held and 4 commands queued", status));
    rsp_hold = 1'b0;
    sync();
    rsp_hold = 1'b1;
    for (int index = 0; index < 7; index++)
      send_vector(OP_OR, W16, pick(0, 'h7FF), 'h800 + pick(0, 'h7DF), 'h800 + pick(0, 'h7DF), pick(1, 32), 1'b1);
    repeat (60) @(posedge clk);
    read_register(REG_STATUS, status);
    if (status[14:8] !== 7'd0 || status[20:16] !== 5'd7 || status[1] !== 1'b0)
      fail($sformatf("STATUS 0x%08h with 7 responses held", status));
    rsp_hold = 1'b0;

    // Flood with responses held
    sync();
    rsp_hold = 1'b1;
    base = sent;
    for (int index = 0; index < 120; index++)
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'h7FF), 'h800 + pick(0, 'h7DF),
                  'h800 + pick(0, 'h7DF), pick(0, 32), 1'b1);
    repeat (900) @(posedge clk);
    read_register(REG_STATUS, status);
    repeat (80) @(posedge clk);
    if (sent - base != QUEUE_DEPTH + RSP_DEPTH)
      fail($sformatf("%0d commands taken while responses were held, expected %0d", sent - base,
                     QUEUE_DEPTH + RSP_DEPTH));
    if (cmd_ready !== 1'b0)
      fail("cmd_ready high with the queue full");
    if (status[0] !== 1'b1 || status[14:8] !== 7'(QUEUE_DEPTH) || status[20:16] !== 5'(RSP_DEPTH))
      fail($sformatf("STATUS 0x%08h with the queue and the response buffer full", status));

    // Buffered responses drain
    taken_before = responses_taken;
    last_response_taken = -1;
    longest_handshake_gap = 0;
    rsp_hold = 1'b0;
    while (responses_taken < taken_before + RSP_DEPTH)
      @(posedge clk);
    if (longest_handshake_gap != 1)
      fail($sformatf("buffered responses left up to %0d edges apart", longest_handshake_gap));
    drain();

    // Sequence numbers past 255
    rsp_ready_percent = 50;
    for (int index = 0; index < 200; index++)
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'h7FF), 'h800 + pick(0, 'h7DF),
                  'h800 + pick(0, 'h7DF), pick(0, 8), 1'b1, 1'b0, pick(0, 1));
    sync();

    // Slow DMA ahead of responses
    l2.read_gap_percent = 60;
    send_dma(OP_DMA_IN, 'h1000, 256, fresh_l2(4096), 1'b1);
    for (int index = 0; index < 40; index++)
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'hBFF), pick(0, 'hBFF), pick(0, 'hBFF),
                  pick(1, 100), 1'b1);
    sync();
    l2.read_gap_percent = 0;
    rsp_ready_percent = 100;
    expect_idle_registers();
    check_spm();
  endtask

  // CORE RESET
  // Vector traffic
  task automatic send_vector_traffic(int count);
    for (int index = 0; index < count; index++)
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'hF00), pick(0, 'hF00), pick(0, 'hF00),
                  pick(1, 200), pick(0, 1));
  endtask

  // Command offered during the reset
  task automatic core_reset_with_command(int length, bit expect_owed);
    hold_commands = 1'b1;
    to_send.delete();
    send_vector(OP_ADD, W8, 'h1F00, 'h1E00, 'h1E80, 64, 1'b1);
    @(posedge clk);
    settle();
    rst_n = 1'b0;
    hold_commands = 1'b0;
    repeat (length) @(posedge clk);
    settle();
    rst_n = 1'b1;
    $display("core reset at cycle %0d with %0d AXI4 transfers owed", cycle, l2.owed_from_reset());
    if (expect_owed && l2.owed_from_reset() == 0)
      fail("no AXI4 transfer owed when the core reset ended, so the drain was not tested");
    repeat (100) begin
      @(posedge clk);
      if (first_transfer_cycle >= 0)
        break;
    end
    if (first_transfer_cycle != reset_release_cycle + 1)
      fail($sformatf("command taken at edge %0d after the reset ended at edge %0d", first_transfer_cycle,
                     reset_release_cycle));
  endtask

  task automatic wait_link_drained(int limit = 5000);
    int waited = 0;
    while (l2.owed_from_reset() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("AXI4 link not drained after the core reset");
        return;
      end
    end
  endtask

  task automatic wait_drain_beats(int limit = 5000);
    int waited = 0;
    while (l2.drain_beats_owed() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("link drain W beats not taken");
        return;
      end
    end
  endtask

  // W beat held at the port
  task automatic wait_w_offered(int edges, int limit = 5000);
    int waited = 0;
    int offered_edges = 0;
    while (offered_edges < edges) begin
      @(posedge clk);
      settle();
      offered_edges = (m_axi_wvalid === 1'b1) ? offered_edges + 1 : 0;
      if (++waited > limit) begin
        fail("no W beat offered");
        return;
      end
    end
  endtask

  // Middle of a DMA burst
  task automatic wait_mid_burst(bit write, int limit = 20000);
    int waited = 0;
    longint base = write ? l2.beats_written : l2.beats_read;
    longint beats;
    do begin
      @(posedge clk);
      beats = (write ? l2.beats_written : l2.beats_read) - base;
      if (++waited > limit) begin
        fail("DMA command never reached the middle of a burst");
        return;
      end
    end while (!(beats >= 18 && beats % 16 >= 3 && beats % 16 <= 12));
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    load_spm(0, SPM_UNITS);
    expect_write(REG_SCRATCH, 32'hA5A5_5A5A, 4'hF, OKAY);
    check_spm();

    // Reset in a read burst
    l2.read_gap_percent = 50;
    send_dma(OP_DMA_IN, 'h1000, 256, fresh_l2(4096), 1'b1);
    send_vector_traffic(30);
    wait_mid_burst(1'b0);
    l2.hold_ar = 1'b1;
    l2.hold_r = 1'b1;
    repeat (6) @(posedge clk);
    core_reset_with_command(3, 1'b1);
    read_register(REG_STATUS, status);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS 0x%08h does not show the link draining", status));
    repeat (30) @(posedge clk);
    l2.hold_ar = 1'b0;
    l2.hold_r = 1'b0;
    wait_link_drained();
    l2.read_gap_percent = 0;
    forget_dma_figures();
    sync();
    expect_register(REG_STATUS, 32'h0, 32'h4);
    expect_idle_registers();
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A);
    check_spm();
    load_spm(0, SPM_UNITS);

    // Reset in a write burst
    l2.ready_percent = 70;
    send_dma(OP_DMA_OUT, 'h0000, 256, fresh_l2(4096), 1'b1);
    send_vector_traffic(10);
    wait_mid_burst(1'b1);
    l2.hold_w = 1'b1;
    l2.hold_aw = 1'b1;
    l2.hold_b = 1'b1;
    repeat (12) @(posedge clk);
    core_reset_with_command(4, 1'b1);
    repeat (40) @(posedge clk);
    l2.hold_w = 1'b0;
    l2.hold_aw = 1'b0;
    l2.hold_b = 1'b0;
    wait_link_drained();
    $display("link drain closed the burst with %0d beats of WSTRB 0", l2.beats_drained);
    if (l2.beats_drained == 0)
      fail("no drain beats after a reset in a write burst");
    l2.ready_percent = 100;
    forget_dma_figures();
    sync();
    expect_idle_registers();
    check_spm();

    // Reset with responses owed
    load_spm(0, SPM_UNITS);
    rsp_hold = 1'b1;
    for (int index = 0; index < 20; index++)
      send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'hF00), pick(0, 'hF00), pick(0, 'hF00),
                  pick(1, 300), 1'b1);
    repeat (150) @(posedge clk);
    rsp_hold = 1'b0;
    core_reset_with_command(2, 1'b0);
    sync();
    expect_idle_registers();
    check_spm();

    // Next burst stalled after the drain
    // B stays held until the drain beats are taken, so the link still drains when WREADY falls. The first
    // beat of the next DMA_OUT then waits at the port with WREADY low.
    load_spm(0, SPM_UNITS);
    send_dma(OP_DMA_OUT, 'h0800, 128, fresh_l2(2048), 1'b1);
    wait_mid_burst(1'b1);
    l2.hold_w = 1'b1;
    l2.hold_aw = 1'b1;
    l2.hold_b = 1'b1;
    repeat (6) @(posedge clk);
    core_reset_with_command(3, 1'b1);
    l2.hold_w = 1'b0;
    l2.hold_aw = 1'b0;
    wait_drain_beats();
    l2.hold_w = 1'b1;
    l2.hold_b = 1'b0;
    wait_link_drained();
    forget_dma_figures();
    load_spm(0, SPM_UNITS);
    send_dma(OP_DMA_OUT, spm_address(), 24, fresh_l2(384), 1'b1);
    wait_w_offered(5);
    l2.hold_w = 1'b0;
    check_spm();

    // Long resets in vector traffic
    // A destination 25 to 31 bytes into a row puts bytes of every slice in both rows of each full group.
    for (int trial = 0; trial < 4; trial++) begin
      load_spm(0, SPM_UNITS);
      for (int index = 0; index < 12; index++)
        send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), 'h800 + 32 * pick(0, 31) + pick(25, 31),
                    'h1000 + pick(0, 'hBFF), 'h1000 + pick(0, 'hBFF), pick(200, 600));
      repeat (pick(20, 120)) @(posedge clk);
      core_reset(20);
      sync();
      check_spm();
    end

    // Scan mode during vector writes
    // Every write of the command falls inside the window, so the command is left out of the model. Outputs
    // are not judged from the window to the core reset, since the engine's state is not defined there.
    load_spm(0, SPM_UNITS);
    skip_model = 1'b1;
    marked_transfer_cycle = -1;
    send_vector(OP_ADD, W8, 'h0345, 'h1203, 'h0A11, 300);
    while (marked_transfer_cycle < 0) begin
      @(posedge clk);
      settle();
    end
    skip_model = 1'b0;
    @(posedge clk);
    settle();
    core_known = 1'b0;
    scan_mode = 1'b1;
    repeat (40) @(posedge clk);
    settle();
    scan_mode = 1'b0;
    core_reset(3);
    check_spm();
  endtask

  // CONTROL RESET
  // First access after the reset
  task automatic first_control_access(bit write, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          accepted;
    longint      accept_cycle;
    if (write)
      axil.write(REG_SCRATCH, expected, 4'hF, TOGETHER, response, dropped, accepted, accept_cycle);
    else
      axil.read(REG_SCRATCH, data, response, dropped, accepted, accept_cycle);
    if (dropped || accepted != 0 || response !== OKAY)
      fail($sformatf("first access after the control reset: dropped %0b, waited %0d, response %0d", dropped,
                     accepted, response));
    if (!write && data !== expected)
      fail($sformatf("SCRATCH 0x%08h after the control reset, expected 0x%08h", data, expected));
  endtask

  task automatic run_reset_ctrl();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          dropped;
    bit          read_dropped;
    int          accepted;
    longint      write_cycle;
    longint      read_cycle;
    logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h100, 12'h7FC, 12'hFFC};
    load_spm(0, SPM_UNITS);

    // Read-only registers
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_ID | 12'h3, ID_VALUE);
    expect_register(REG_CONFIG, {REVISION, 8'(RSP_DEPTH), 8'(QUEUE_DEPTH), 4'h0, 4'(MUL_LANES)});
    expect_register(REG_SCRATCH, 32'h0);
    expect_idle_registers();
    expect_write(REG_ID, 32'h0, 4'hF, SLVERR);
    expect_write(REG_CONFIG, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(REG_DONE_COUNT, 32'h1234, 4'hF, SLVERR);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONFIG, {REVISION, 8'(RSP_DEPTH), 8'(QUEUE_DEPTH), 4'h0, 4'(MUL_LANES)});
    expect_register(REG_DONE_COUNT, model.done_count);

    // SCRATCH strobes and write orders
    expect_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(REG_SCRATCH | 12'h2, 32'h1234_5678, 4'h5, OKAY);
    expect_register(REG_SCRATCH, 32'hFF34_FF78);
    axil.write(REG_SCRATCH, 32'h0BAD_F00D, 4'hC, AW_FIRST, response, dropped, accepted, write_cycle);
    axil.write(REG_SCRATCH, 32'hCAFE_1234, 4'h3, W_FIRST, response, dropped, accepted, write_cycle);
    expect_register(REG_SCRATCH, 32'h0BAD_1234);

    // Unmapped offsets
    foreach (unmapped[index]) begin
      expect_register(unmapped[index], 32'h0, '1, SLVERR);
      expect_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(REG_SCRATCH, 32'h0BAD_1234);

    // Read and write together
    fork
      axil.write(REG_SCRATCH, 32'h600D_CAFE, 4'hF, TOGETHER, response, dropped, accepted, write_cycle);
      axil.read(REG_SCRATCH, read_data, read_response, read_dropped, accepted, read_cycle);
    join
    $display("read taken %0d cycles after the write", read_cycle - write_cycle);
    if (read_response !== OKAY || response !== OKAY)
      fail("read and write together not both answered OKAY");
    if (read_cycle <= write_cycle && read_data !== 32'h0BAD_1234)
      fail($sformatf("read taken with the write returned 0x%08h, not the old value", read_data));
    if (read_cycle > write_cycle && read_data !== 32'h600D_CAFE)
      fail($sformatf("read taken after the write returned 0x%08h", read_data));
    expect_register(REG_SCRATCH, 32'h600D_CAFE);

    // ERROR sources and clears
    // Bit 3 is still set by the refused writes above. Writing 0xFFFF_FFF8 clears it alone.
    raise_core_errors();
    expect_register(REG_ERROR, 32'hF);
    expect_write(REG_ERROR, 32'h2, 4'hF, OKAY);
    expect_register(REG_ERROR, 32'hD);
    expect_write(REG_ERROR, 32'hFFFF_FFF8, 4'hF, OKAY);
    expect_register(REG_ERROR, 32'h5);
    expect_write(REG_ERROR, 32'h5, 4'hF, OKAY);
    model.error_bits = 3'b0;
    expect_idle_registers();

    // Reset during a write
    rsp_ready_percent = 60;
    send_vector_traffic(40);
    send_dma(OP_DMA_IN, 'h1400, 64, fresh_l2(1024), 1'b1);
    send_dma(OP_DMA_OUT, 'h1000, 96, fresh_l2(2048), 1'b1);
    send_vector_traffic(40);
    axil.response_delay = 40;
    fork
      begin
        axil.write(REG_SCRATCH, 32'h1111_2222, 4'hF, TOGETHER, response, dropped, accepted, write_cycle);
        if (!dropped)
          fail("write across the control reset was not dropped");
      end
      begin
        repeat (12) @(posedge ctrl_clk);
        control_reset(3);
      end
    join
    axil.response_delay = 0;
    first_control_access(1'b0, 32'h0);

    // Reset during a read
    axil.response_delay = 40;
    fork
      begin
        axil.read(REG_DONE_COUNT, data, response, dropped, accepted, read_cycle);
        if (!dropped)
          fail("read across the control reset was not dropped");
      end
      begin
        repeat (10) @(posedge ctrl_clk);
        control_reset(2);
      end
    join
    axil.response_delay = 0;
    first_control_access(1'b1, 32'h7777_8888);
    expect_register(REG_SCRATCH, 32'h7777_8888);

    sync(40000);
    rsp_ready_percent = 100;
    expect_idle_registers();
    check_spm();
  endtask

  // OVERLAPPING RESETS
  task automatic run_reset_both();
    load_spm(0, SPM_UNITS);

    // Control reset inside a core reset
    l2.read_gap_percent = 50;
    send_dma(OP_DMA_IN, 'h1000, 256, fresh_l2(4096), 1'b1);
    send_vector_traffic(20);
    wait_mid_burst(1'b0);
    l2.hold_r = 1'b1;
    repeat (4) @(posedge clk);
    hold_commands = 1'b1;
    to_send.delete();
    @(posedge ctrl_clk);
    settle();
    rst_n = 1'b0;
    repeat (2) @(posedge ctrl_clk);
    settle();
    ctrl_rst_n = 1'b0;
    repeat (2) @(posedge ctrl_clk);
    settle();
    rst_n = 1'b1;
    repeat (2) @(posedge ctrl_clk);
    settle();
    ctrl_rst_n = 1'b1;
    hold_commands = 1'b0;
    if (l2.owed_from_reset() == 0)
      fail("no R beat owed across the two resets, so the drain was not tested");
    first_control_access(1'b0, 32'h0);
    repeat (20) @(posedge clk);
    l2.hold_r = 1'b0;
    wait_link_drained();
    l2.read_gap_percent = 0;
    forget_dma_figures();
    load_spm(0, SPM_UNITS);
    check_spm();

    // Power-on in a write burst
    l2.ready_percent = 70;
    send_dma(OP_DMA_OUT, 'h0000, 256, fresh_l2(4096), 1'b1);
    send_vector_traffic(10);
    wait_mid_burst(1'b1);
    l2.hold_w = 1'b1;
    repeat (8) @(posedge clk);
    hold_commands = 1'b1;
    to_send.delete();
    send_dma(OP_DMA_IN, 'h0000, SPM_UNITS, fresh_l2(SPM_BYTES), 1'b1);
    fork
      power_on(3);
      begin
        @(negedge rst_n);
        hold_commands = 1'b0;
      end
    join
    first_control_access(1'b1, 32'h3C3C_C3C3);
    l2.hold_w = 1'b0;
    l2.ready_percent = 100;
    if (first_transfer_cycle != reset_release_cycle + 1)
      fail($sformatf("command taken at edge %0d after the power-on reset ended at edge %0d",
                     first_transfer_cycle, reset_release_cycle));
    drain();
    if (taken_seen_cycle - taken_transfer_cycle > 2000)
      fail($sformatf("DMA after the power-on reset took %0d cycles", taken_seen_cycle - taken_transfer_cycle));
    sync();
    expect_idle_registers();
    check_spm();
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint first_write;
    longint last_write;
    longint first_group;
    longint last_group;
    longint bytes;
    int     commands = 64;
    int     dot_length = 16352;
    real    stream_rate;
    real    dot_rate;
    load_spm(0, SPM_UNITS);

    check_latency(vector_command(OP_AND, W8, 'h200, 'h400, 'h600, 32), ALU_WRITE_EDGE, ALU_WRITE_BOUND, "ALU");
    check_latency(vector_command(OP_SLT, W16, 'h20B, 'h4C3, 'h655, 29), ALU_WRITE_EDGE, ALU_WRITE_BOUND,
                  "ALU unaligned");
    check_latency(vector_command(OP_MUL, W8, 'h220, 'h440, 'h660, 32), MUL_WRITE_EDGE, MUL_WRITE_BOUND, "MUL");
    check_latency(vector_command(OP_DOT, W8, 'h240, 'h480, 'h6C0, 32), MUL_WRITE_EDGE, MUL_WRITE_BOUND, "DOT");
    check_latency(vector_command(OP_DOT, W16, 'h261, 'h4A1, 'h6E1, 32, 1'b0, 1'b1), MUL_WRITE_EDGE,
                  MUL_WRITE_BOUND, "DOT sum");

    check_back_to_back(OP_ADD, 1, 8, ALU_WRITE_EDGE, "one-group ALU");
    check_back_to_back(OP_XOR, 2, 6, ALU_WRITE_EDGE, "two-group ALU");
    check_back_to_back(OP_MUL, 1, 6, MUL_WRITE_EDGE, "one-group MUL");

    // Unaligned ALU stream
    sync();
    marked_transfer_cycle = -1;
    bytes = 0;
    for (int index = 0; index < commands; index++) begin
      send_vector(ALU_OPS[index % 15], 2'(index % 3), pick(1, 'hBFF), 'h1000 + pick(1, 'hBDF),
                  'h1000 + pick(1, 'hBDF), 1024, index == commands - 1);
      bytes += 1024;
    end
    drain();
    first_write = marked_transfer_cycle + ALU_WRITE_EDGE;
    last_write = taken_seen_cycle - 2;
    stream_rate = real'(bytes) / real'(last_write - first_write + 1);

    // Long int8 DOT
    sync();
    send_vector(OP_DOT, W8, 'h1F00, 'h0003, 'h1005, dot_length, 1'b1);
    drain();
    first_group = taken_transfer_cycle + 1;
    last_group = taken_seen_cycle - 2 - (MUL_WRITE_EDGE - 1);
    dot_rate = real'(dot_length) / real'(last_group - first_group + 1);
    check_spm();

    $display("FIGURE stream_bytes_per_cycle %0.3f", stream_rate);
    $display("FIGURE dot_macs_per_cycle %0.3f", dot_rate);
    $display("FIGURE mul_lanes %0d", MUL_LANES);
  endtask

  // REFUSED WRITES
  // A write, and a read of ERROR started read_delay control edges later. The read returns the value before the
  // write when the port takes it at or before the edge that carries the write out.
  task automatic write_beside_read(logic [11:0] address, logic [31:0] data, write_order_t order, int read_delay,
                                   output longint edges);
    logic [31:0] previous;
    logic [31:0] expected_value;
    logic [31:0] read_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [1:0]  expected;
    bit          dropped;
    bit          read_dropped;
    int          accepted;
    longint      write_cycle;
    longint      read_cycle;
    previous = model.error_value();
    @(posedge ctrl_clk);
    settle();
    fork
      axil.write(address, data, 4'hF, order, response, dropped, accepted, write_cycle);
      begin
        repeat (read_delay) @(posedge ctrl_clk);
        axil.read(REG_ERROR, read_data, read_response, read_dropped, accepted, read_cycle);
      end
    join
    expected = model.register_write(address, data, 4'hF);
    edges = (read_cycle - write_cycle) / 2;
    if (dropped || read_dropped)
      fail("write or read dropped without a reset");
    if (response !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h (%s) answered %0d, expected %0d", data, address, order.name(),
                     response, expected));
    expected_value = (edges <= 0) ? previous : model.error_value();
    if (read_response !== OKAY || read_data !== expected_value)
      fail($sformatf("ERROR read %0d control edges after writing 0x%08h to 0x%03h (%s): 0x%08h, expected 0x%08h",
                     edges, data, address, order.name(), read_data, expected_value));
  endtask

  task automatic checked_stream(logic [11:0] addresses [$], logic [31:0] data [$]);
    logic [1:0] responses [$];
    longint     accept_cycles [$];
    bit         dropped;
    axil.write_stream(addresses, data, responses, accept_cycles, dropped);
    if (dropped) begin
      fail("writes back to back dropped without a reset");
      return;
    end
    foreach (addresses[index]) begin
      logic [1:0] expected = model.register_write(addresses[index], data[index], 4'hF);
      if (responses[index] !== expected)
        fail($sformatf("write %0d of a stream, 0x%08h to 0x%03h, answered %0d, expected %0d", index, data[index],
                       addresses[index], responses[index], expected));
      if (index > 0)
        $display("stream write %0d to 0x%03h carried out %0d control edges after the one before", index,
                 addresses[index], (accept_cycles[index] - accept_cycles[index - 1]) / 2);
    end
    expect_register(REG_ERROR, model.error_value());
    expect_register(REG_SCRATCH, model.scratch);
  endtask

  task automatic run_refused_write();
    logic [11:0]  read_only [4] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_DONE_COUNT};
    logic [11:0]  unmapped [8] = '{12'h018, 12'h01C, 12'h03C, 12'h10C, 12'h40C, 12'h80C, 12'h814, 12'hFFC};
    write_order_t orders [3] = '{TOGETHER, AW_FIRST, W_FIRST};
    int           gaps [2] = '{0, 4};
    longint       edges;
    bit           read_at_edge;
    bit           read_before;

    // Revision and reset values
    expect_register_file();

    // ERROR and SCRATCH take writes and leave bit 3 clear
    foreach (orders[index]) begin
      checked_write(REG_SCRATCH | 12'(index), $urandom, 4'($urandom), orders[index]);
      checked_write(REG_ERROR | 12'(index), 32'h0000_0007, 4'hF, orders[index]);
      checked_write(REG_ERROR, 32'hFFFF_FFFF, 4'(index), orders[index]);
      expect_register_file();
    end

    // Read-only registers refuse every write and keep their values
    raise_core_errors();
    foreach (read_only[index])
      foreach (orders[order]) begin
        checked_write(read_only[index] | 12'(pick(0, 3)), (order == 0) ? 32'hFFFF_FFFF : $urandom, 4'($urandom),
                      orders[order]);
        expect_register_file();
        checked_write(REG_ERROR, 32'h8);
        expect_register(REG_ERROR, model.error_value());
      end

    // Unmapped offsets, aliases of ERROR and SCRATCH among them
    foreach (unmapped[index]) begin
      checked_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, orders[index % 3]);
      expect_register(unmapped[index], 32'h0, '1, SLVERR);
      expect_register_file();
      checked_write(REG_ERROR, 32'h8, 4'hF, orders[index % 3]);
    end

    // Bit 3 clears on a 1 in bit 3 alone, whatever the strobes
    foreach (orders[index]) begin
      checked_write(REG_STATUS, 32'h0, 4'hF, orders[index]);
      checked_write(REG_ERROR, 32'hFFFF_FFF7, 4'hF, orders[index]);
      expect_register(REG_ERROR, model.error_value());
      checked_write(REG_ERROR, 32'h0000_0008, 4'h0, orders[index]);
      expect_register(REG_ERROR, model.error_value());
    end

    // Read of ERROR beside a refused write and beside a clear, before, at and after the edge that carries each
    // out. AW and W come together, or apart with no gap or four idle cycles between them.
    foreach (gaps[gap])
      foreach (orders[order]) begin
        if (orders[order] == TOGETHER && gaps[gap] > 0)
          continue;
        axil.channel_gap = gaps[gap];
        read_at_edge = 1'b0;
        read_before = 1'b0;
        for (int delay = 0; delay < gaps[gap] + 3; delay++) begin
          write_beside_read(read_only[pick(0, 3)], $urandom, orders[order], delay, edges);
          read_at_edge |= edges == 0;
          read_before |= edges < 0;
          write_beside_read(REG_ERROR, 32'h8, orders[order], delay, edges);
          read_at_edge |= edges == 0;
        end
        if (!read_at_edge || (orders[order] != TOGETHER && gaps[gap] > 0 && !read_before))
          fail($sformatf("no read at or before the write's edge (%s, gap %0d), so the case was not tested",
                         orders[order].name(), gaps[gap]));
      end
    axil.channel_gap = 0;

    // Back to back: refusals, a refusal and a clear in either order, and a clear of bits 2:0 then a refusal
    raise_core_errors();
    checked_stream('{REG_ID, 12'h018, REG_STATUS, 12'hFFC}, '{$urandom, $urandom, 32'hFFFF_FFFF, 32'h8});
    checked_stream('{12'h020, REG_ERROR}, '{32'hFFFF_FFFF, 32'h8});
    checked_stream('{REG_DONE_COUNT, REG_ERROR, REG_CONFIG}, '{32'h8, 32'h8, 32'h8});
    checked_stream('{REG_ERROR, REG_DONE_COUNT}, '{32'h7, 32'h7});
    raise_core_errors();
    checked_stream('{REG_SCRATCH, REG_ID, REG_SCRATCH, REG_ERROR, 12'h7FC, REG_SCRATCH},
                   '{$urandom, $urandom, $urandom, 32'hF, $urandom, $urandom});
    expect_register_file();
  endtask

  // Refused write as the first access after the control reset
  task automatic first_refused_write(logic [11:0] address, write_order_t order);
    logic [31:0] data = $urandom;
    logic [1:0]  response;
    logic [1:0]  expected;
    bit          dropped;
    int          accepted;
    longint      accept_cycle;
    axil.write(address, data, 4'hF, order, response, dropped, accepted, accept_cycle);
    expected = model.register_write(address, data, 4'hF);
    if (dropped || accepted != ((order == TOGETHER) ? 0 : 1) || response !== expected)
      fail($sformatf("refused write to 0x%03h (%s) after the control reset: dropped %0b, waited %0d, response %0d",
                     address, order.name(), dropped, accepted, response));
    expect_register(REG_ERROR, model.error_value());
  endtask

  task automatic run_refused_reset();
    write_order_t orders [3] = '{TOGETHER, AW_FIRST, W_FIRST};
    logic [31:0]  data;
    logic [1:0]   response;
    bit           dropped;
    int           accepted;
    longint       accept_cycle;

    // Core reset alone keeps bit 3
    raise_core_errors();
    checked_write(REG_CONFIG, 32'h0);
    expect_register(REG_ERROR, model.error_value());
    core_reset(3);
    expect_register(REG_ERROR, model.error_value());
    expect_register_file();

    // Refused write and clear inside a core reset in traffic
    send_vector_traffic(30);
    repeat (pick(20, 80)) @(posedge clk);
    fork
      core_reset(30);
      begin
        wait (rst_n === 1'b0);
        checked_write(REG_ERROR, 32'h8);
        checked_write(12'h7FC, $urandom, 4'hF, W_FIRST);
        if (rst_n !== 1'b0)
          fail("core reset ended before the writes were answered");
      end
    join
    sync();
    expect_register_file();

    // Control reset clears bit 3 and keeps bits 2:0
    raise_core_errors();
    checked_write(REG_ID, 32'h0);
    control_reset(2);
    axil.read(REG_ERROR, data, response, dropped, accepted, accept_cycle);
    if (dropped || accepted != 0 || data !== model.error_value())
      fail($sformatf("ERROR 0x%08h in the first cycle after the control reset, expected 0x%08h", data,
                     model.error_value()));

    // Refused write across the control reset, which is first sampled low offset edges after the write is
    // started: before the port takes AW or W, at the edge that takes the first or the later of them, or with B
    // waiting. The next control reset ends just before a refused write.
    foreach (orders[order])
      for (int offset = 0; offset < 4; offset++) begin
        if (offset % 2 == 1)
          checked_write(REG_DONE_COUNT, 32'h0);
        axil.response_delay = 4;
        @(posedge ctrl_clk);
        settle();
        fork
          begin
            axil.write((offset < 2) ? REG_STATUS : 12'h030, $urandom, 4'hF, orders[order], response, dropped,
                       accepted, accept_cycle);
            if (!dropped)
              fail("refused write across the control reset was not dropped");
          end
          begin
            repeat (offset) begin
              @(posedge ctrl_clk);
              settle();
            end
            ctrl_rst_n = 1'b0;
            repeat (2) @(posedge ctrl_clk);
            settle();
            ctrl_rst_n = 1'b1;
          end
        join
        axil.response_delay = 0;
        expect_register(REG_ERROR, model.error_value());
        control_reset(1);
        first_refused_write((order == 0) ? REG_ID : 12'h818, orders[order]);
        checked_write(REG_ERROR, 32'h8);
      end

    // Both resets clear every ERROR bit
    checked_write(REG_STATUS, 32'h0);
    fork
      core_reset(4);
      control_reset(2);
    join
    sync();
    expect_register_file();
  endtask

  // LINK RESET
  typedef enum int {R_HELD, R_FLOWING, R_DONE, AR_HELD, W_HELD, W_FLOWING, B_HELD, AW_HELD} link_point_t;

  // Text literals of two lengths in one ?: come out padded
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  // Bytes as the model holds them
  function automatic void spm_image(int spm, int length, output bit [7:0] bytes []);
    bytes = new[length];
    foreach (bytes[index])
      bytes[index] = model.spm[model.wrap(spm + index)];
  endfunction

  function automatic void l2_image(bit [31:0] address, int length, output bit [7:0] bytes []);
    bytes = new[length];
    foreach (bytes[index])
      bytes[index] = model.l2_read(beat_t'(address[31:4]) + beat_t'(index / 16))[8 * (index % 16) +: 8];
  endfunction

  // L2 bytes at address against their new values, or also their old ones for an ended command. The model then
  // takes the bytes as found, so that later checks stay exact.
  function automatic int judge_l2(bit [31:0] address, bit [7:0] old_bytes [], bit [7:0] new_bytes [], bit ended,
                                  output int first, output bit [7:0] first_value);
    int wrong = 0;
    first = -1;
    first_value = 8'h0;
    foreach (new_bytes[index]) begin
      bit [7:0] actual = l2.peek(beat_t'(address[31:4]) + beat_t'(index / 16))[8 * (index % 16) +: 8];
      if (actual != new_bytes[index] && !(ended && actual == old_bytes[index])) begin
        if (wrong == 0) begin
          first = index;
          first_value = actual;
        end
        wrong++;
      end
    end
    for (int beat = 0; beat < new_bytes.size() / 16; beat++)
      model.l2_write(beat_t'(address[31:4]) + beat_t'(beat), l2.peek(beat_t'(address[31:4]) + beat_t'(beat)),
                     16'h0);
    return wrong;
  endfunction

  task automatic check_l2_range(string name, bit [31:0] address, bit [7:0] old_bytes [], bit [7:0] new_bytes [],
                                bit ended);
    int       first;
    bit [7:0] value;
    string    allowed = choose(ended, "their old value or the scratchpad byte", "the scratchpad byte");
    int       wrong = judge_l2(address, old_bytes, new_bytes, ended, first, value);
    if (wrong != 0)
      fail($sformatf("%s: %0d L2 bytes do not hold %s, first L2 0x%08h: 0x%02h, old 0x%02h, scratchpad 0x%02h",
                     name, wrong, allowed, address + first, value, old_bytes[first], new_bytes[first]));
  endtask

  // Scratchpad bytes, read back through L2
  task automatic check_spm_range(string name, int spm, bit [7:0] old_bytes [], bit [7:0] new_bytes [], bit ended);
    bit [31:0] address = fresh_l2(new_bytes.size());
    int        first;
    bit [7:0]  value;
    int        wrong;
    string     allowed = choose(ended, "their old value or the L2 data", "the L2 data");
    send_wait(1'b0);
    send_dma(OP_DMA_OUT, spm, new_bytes.size() / 16, address);
    sync();
    wrong = judge_l2(address, old_bytes, new_bytes, ended, first, value);
    if (wrong != 0)
      fail($sformatf("%s: %0d scratchpad bytes do not hold %s, first 0x%04h: 0x%02h, old 0x%02h, L2 0x%02h", name,
                     wrong, allowed, model.wrap(spm + first), value, old_bytes[first], new_bytes[first]));
    foreach (new_bytes[index]) begin
      bit [7:0] actual = l2.peek(beat_t'(address[31:4]) + beat_t'(index / 16))[8 * (index % 16) +: 8];
      model.write_byte(spm + index, actual, 1'b0);
    end
  endtask

  // Every response taken
  task automatic await_responses(string name, int limit, output bit answered_all);
    int waited = 0;
    answered_all = 1'b1;
    while (to_send.size() != 0 || offering || owed.size() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: %0d of its responses missing after %0d cycles", name, owed.size(), limit));
        answered_all = 1'b0;
        return;
      end
    end
  endtask

  function automatic bit answered_error(longint index, output bit error);
    foreach (answered[position])
      if (answered[position].index == index) begin
        error = answered[position].data[RSP_ERROR];
        return 1'b1;
      end
    error = 1'b0;
    return 1'b0;
  endfunction

  // A hung DMA engine waits for a core reset. Power-on gives it one and leaves the case's bytes unknown.
  task automatic recover();
    hold_commands = 1'b1;
    to_send.delete();
    l2.hold_ar = 1'b0;
    l2.hold_aw = 1'b0;
    l2.hold_w = 1'b0;
    l2.hold_r = 1'b0;
    l2.hold_b = 1'b0;
    l2.read_latency = 2;
    fork
      power_on();
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        settle();
        offering = 1'b0;
      end
    join
    hold_commands = 1'b0;
  endtask

  // DMA command taken while the link is in reset: at power-on in the first cycle out of the core reset, or in a
  // link reset alone. The link leaves reset delay cycles after the core, or after the link reset starts.
  task automatic dma_in_link_reset(bit [4:0] op, int delay, bit alone);
    bit        out = op == OP_DMA_OUT;
    string     taken = choose(alone, "a link reset alone", "the first cycle out of the core reset");
    string     name = $sformatf("%s taken in %s, link out of reset %0d cycles later", choose(out, "DMA_OUT", "DMA_IN"),
                                taken, delay);
    int        units = pick(1, 40);
    int        spm = 'h1000 + 16 * pick(0, 127);
    bit [31:0] address = fresh_l2(16 * units + 256) + 16 * pick(0, 15);
    bit [7:0]  old_bytes [];
    bit [7:0]  new_bytes [];
    bit        answered_all;
    load_spm(spm, units);
    if (out) begin
      spm_image(spm, 16 * units, new_bytes);
      l2_image(address, 16 * units, old_bytes);
    end else begin
      spm_image(spm, 16 * units, old_bytes);
      l2_image(address, 16 * units, new_bytes);
    end

    if (alone) begin
      @(posedge clk);
      settle();
      m_axi_rst_n = 1'b0;
      marked_transfer_cycle = -1;
      send_dma(op, spm, units, address, 1'b1);
      repeat (delay) @(posedge clk);
      settle();
      m_axi_rst_n = 1'b1;
      if (marked_transfer_cycle < 0)
        fail($sformatf("%s: command not taken in the link reset, so the case was not tested", name));
    end else begin
      hold_commands = 1'b1;
      to_send.delete();
      send_dma(op, spm, units, address, 1'b1);
      fork
        power_on(6, delay);
        begin
          @(negedge rst_n);
          hold_commands = 1'b0;
        end
      join
      repeat (100) begin
        if (first_transfer_cycle >= 0)
          break;
        @(posedge clk);
      end
      if (first_transfer_cycle != reset_release_cycle + 1)
        fail($sformatf("%s: command taken at edge %0d after the core reset ended at edge %0d", name,
                       first_transfer_cycle, reset_release_cycle));
    end

    await_responses(name, 3000, answered_all);
    if (!answered_all) begin
      recover();
      return;
    end
    if (out)
      check_l2_range(name, address, old_bytes, new_bytes, 1'b0);
    else
      check_spm_range(name, spm, old_bytes, new_bytes, 1'b0);
    compare_l2();
    expect_idle_registers();
  endtask

  // Core reset in a DMA_IN with R beats owed, then a DMA command taken in the first cycle after it that waits
  // for the link drain. A link reset ends the drain gap cycles after that command is taken.
  task automatic dma_behind_drain(bit [4:0] op, int gap, int length);
    bit        out = op == OP_DMA_OUT;
    string     name = $sformatf("%s waiting for the link drain, link reset of %0d cycles %0d cycles after it is taken",
                                choose(out, "DMA_OUT", "DMA_IN"), length, gap);
    int        units = pick(1, 24);
    int        spm = 'h0800 + 16 * pick(0, 64);
    bit [31:0] address = fresh_l2(16 * units + 256) + 16 * pick(0, 15);
    bit [7:0]  old_bytes [];
    bit [7:0]  new_bytes [];
    bit        answered_all;
    load_spm(spm, units);
    if (out) begin
      spm_image(spm, 16 * units, new_bytes);
      l2_image(address, 16 * units, old_bytes);
    end else begin
      spm_image(spm, 16 * units, old_bytes);
      l2_image(address, 16 * units, new_bytes);
    end

    // Dropped command
    l2.read_gap_percent = 50;
    send_dma(OP_DMA_IN, 'h1000, 64, fresh_l2(1024), 1'b1);
    wait_mid_burst(1'b0);
    l2.hold_r = 1'b1;
    l2.hold_ar = 1'b1;
    repeat (6) @(posedge clk);

    hold_commands = 1'b1;
    to_send.delete();
    send_dma(op, spm, units, address, 1'b1);
    @(posedge clk);
    settle();
    rst_n = 1'b0;
    hold_commands = 1'b0;
    repeat (3) @(posedge clk);
    settle();
    forget_dma_figures();
    rst_n = 1'b1;
    if (l2.owed_from_reset() == 0)
      fail($sformatf("%s: no AXI4 transfer owed at the core reset, so the drain was not tested", name));
    repeat (100) begin
      @(posedge clk);
      if (first_transfer_cycle >= 0)
        break;
    end
    if (first_transfer_cycle != reset_release_cycle + 1)
      fail($sformatf("%s: command taken at edge %0d after the core reset ended at edge %0d", name,
                     first_transfer_cycle, reset_release_cycle));
    while (cycle < first_transfer_cycle + gap)
      @(posedge clk);
    settle();

    l2.hold_r = 1'b0;
    l2.hold_ar = 1'b0;
    l2.read_gap_percent = 0;
    link_reset(length);
    await_responses(name, 3000, answered_all);
    if (!answered_all) begin
      recover();
      return;
    end
    if (out)
      check_l2_range(name, address, old_bytes, new_bytes, 1'b0);
    else
      check_spm_range(name, spm, old_bytes, new_bytes, 1'b0);
    compare_l2();
    expect_idle_registers();
  endtask

  function automatic bit link_point_reached(link_point_t point, int units, int beats, longint moved);
    case (point)
      R_DONE:  return moved >= units && l2.read_beats_owed() == 0;
      AR_HELD: return m_axi_arvalid === 1'b1 && l2.hold_ar && (moved >= beats || l2.read_beats_owed() == 0);
      B_HELD:  return moved >= units && l2.write_bursts_open() == 0;
      AW_HELD: return m_axi_awvalid === 1'b1;
      default: return moved >= beats;
    endcase
  endfunction

  // Link reset alone in a DMA command, once beats R or W beats of it have moved. With a transfer sure to be in
  // flight at the edge that samples the reset, the command must end: it answers with the error bit, sets its
  // ERROR bit, and each of its bytes holds its old value or its new one. With none in flight it completes
  // normally. At an edge where either can hold, the outcome that the response shows is checked. A second DMA
  // command and a WAIT wait behind it and complete normally.
  task automatic dma_across_link_reset(bit [4:0] op, int units, link_point_t point, int beats, int length,
                                       int latency = 2);
    bit          out = op == OP_DMA_OUT;
    string       name = $sformatf("%s of %0d units, %s after %0d beats, link reset of %0d cycles, read latency %0d",
                                  choose(out, "DMA_OUT", "DMA_IN"), units, point.name(), beats, length, latency);
    int          spm = 'h1000 + 16 * pick(0, 127);
    int          next_units = pick(1, 24);
    int          next_spm = 'h0800 + 16 * pick(0, 64);
    bit [31:0]   address = fresh_l2(16 * units + 256) + 16 * pick(0, 15);
    bit [31:0]   next_address = fresh_l2(16 * next_units);
    bit [7:0]    old_bytes [];
    bit [7:0]    new_bytes [];
    bit [7:0]    next_old [];
    bit [7:0]    next_new [];
    longint      index;
    longint      base;
    longint      moved;
    int          least;
    int          most;
    int          waited;
    bit          sure_ended;
    bit          sure_normal;
    bit          pending;
    bit          ended;
    bit          answered_all;

    load_spm(spm, units);
    load_spm(next_spm, next_units);
    if (out) begin
      spm_image(spm, 16 * units, new_bytes);
      l2_image(address, 16 * units, old_bytes);
      spm_image(next_spm, 16 * next_units, next_new);
      l2_image(next_address, 16 * next_units, next_old);
    end else begin
      spm_image(spm, 16 * units, old_bytes);
      l2_image(address, 16 * units, new_bytes);
      spm_image(next_spm, 16 * next_units, next_old);
      l2_image(next_address, 16 * next_units, next_new);
    end

    answered.delete();
    index = sent;
    base = out ? l2.beats_written : l2.beats_read;
    l2.read_latency = latency;
    l2.hold_ar = point == AR_HELD && beats == 0;
    l2.hold_aw = point == AW_HELD;
    l2.hold_b = point == B_HELD;
    send_dma(op, spm, units, address, 1'b1);
    // Vector groups take the write slots, so the rows of a DMA_IN reach the scratchpad well after their beats
    if (point == R_DONE)
      for (int count = 0; count < 24; count++)
        send_vector(ALU_OPS[pick(0, 14)], 2'(pick(0, 3)), pick(0, 'h3FF), pick(0, 'h3FF), pick(0, 'h3FF), 1024);
    send_dma(op, next_spm, next_units, next_address, 1'b1);
    send_wait(1'b1);

    // Injection point
    waited = 0;
    do begin
      @(posedge clk);
      settle();
      moved = (out ? l2.beats_written : l2.beats_read) - base;
      // The AR after the first is held
      if (point == AR_HELD && !l2.hold_ar && l2.read_beats_owed() != 0)
        l2.hold_ar = 1'b1;
      if (++waited > 5000) begin
        fail($sformatf("%s: never reached the point of the link reset", name));
        recover();
        return;
      end
    end while (!link_point_reached(point, units, beats, moved));
    if (point == R_HELD)
      l2.hold_r = 1'b1;
    if (point == W_HELD)
      l2.hold_w = 1'b1;
    if (point != R_FLOWING && point != W_FLOWING)
      repeat (4) begin
        @(posedge clk);
        settle();
      end
    moved = (out ? l2.beats_written : l2.beats_read) - base;

    // A command whose last R beat came less than three edges before the reset is counted either way
    l2.owed_after_edge(least, most);
    sure_ended = least > 0;
    sure_normal = most == 0 && moved == units && !out && l2.last_r_cycle < cycle - 3;
    if (point == R_DONE ? !sure_normal : (point != R_FLOWING && point != W_FLOWING && !sure_ended))
      fail($sformatf("%s: %0d to %0d transfers owed at the link reset, so the case was not tested", name, least,
                     most));
    pending = 1'b0;
    foreach (owed[position])
      if (owed[position].index == index && owed[position].seen_cycle < 0) begin
        owed[position].either_error = 1'b1;
        pending = 1'b1;
      end
    if (!pending)
      fail($sformatf("%s: command complete before the link reset, so the case was not tested", name));
    if (!sure_normal)
      for (int offset = 0; offset < 16 * units; offset++)
        if (out)
          model.l2_unknown[beat_t'(address[31:4]) + beat_t'(offset / 16)] = 16'hFFFF;
        else
          model.spm_unknown[model.wrap(spm + offset)] = 1'b1;

    l2.hold_ar = 1'b0;
    l2.hold_aw = 1'b0;
    l2.hold_w = 1'b0;
    l2.hold_r = 1'b0;
    l2.hold_b = 1'b0;
    link_reset(length);
    await_responses(name, 5000, answered_all);
    l2.read_latency = 2;
    if (!answered_all) begin
      recover();
      return;
    end

    // Outcome
    if (!answered_error(index, ended))
      fail($sformatf("%s: no response of the command", name));
    if (sure_ended && !ended)
      fail($sformatf("%s: answered without the error bit, with %0d transfers in flight at the link reset", name,
                     least));
    if (sure_normal && ended)
      fail($sformatf("%s: answered with the error bit, with nothing in flight at the link reset", name));
    if (ended)
      $display("link reset in %s: ended with the error bit", name);
    else
      $display("link reset in %s: completed", name);
    if (ended)
      model.error_bits[out] = 1'b1;
    forget_dma_figures();

    if (out) begin
      check_l2_range(name, address, old_bytes, new_bytes, ended);
      check_l2_range({name, ", next DMA_OUT"}, next_address, next_old, next_new, 1'b0);
    end else begin
      check_spm_range(name, spm, old_bytes, new_bytes, ended);
      check_spm_range({name, ", next DMA_IN"}, next_spm, next_old, next_new, 1'b0);
    end
    compare_l2();
    expect_idle_registers();
    if (ended)
      expect_write(REG_ERROR, 32'h3, 4'hF, OKAY);
  endtask

  // Link reset delay cycles after a DMA_IN is taken, while its R beats flow at read latency 0 and a MUL group
  // issues in every cycle. Its rows then wait for write slots, and a row granted before the reset is written up to
  // a dozen cycles after it. The next DMA_IN already waits in the command register, so it starts at the edge at
  // which the ended one completes. Under the stream a row is granted every 17 cycles, so the run sweeps delay
  // over 20 consecutive cycles.
  task automatic dma_in_under_stream_link_reset(int delay);
    int        units = 40;
    int        spm = 'h1000;
    int        next_units = 4;
    int        next_spm = 'h1800;
    string     name = $sformatf("DMA_IN of %0d units under a MUL stream, link reset %0d cycles after it is taken",
                                units, delay);
    bit [31:0] address = fresh_l2(16 * units);
    bit [31:0] next_address = fresh_l2(16 * next_units);
    bit [7:0]  old_bytes [];
    bit [7:0]  new_bytes [];
    bit [7:0]  next_old [];
    bit [7:0]  next_new [];
    longint    index;
    int        least;
    int        most;
    bit        ended;
    bit        answered_all;

    spm_image(spm, 16 * units, old_bytes);
    l2_image(address, 16 * units, new_bytes);
    spm_image(next_spm, 16 * next_units, next_old);
    l2_image(next_address, 16 * next_units, next_new);

    // Deterministic L2 timing
    answered.delete();
    index = sent;
    l2.read_latency = 0;
    l2.latency_spread = 0;
    marked_transfer_cycle = -1;
    send_dma(OP_DMA_IN, spm, units, address, 1'b1);
    send_dma(OP_DMA_IN, next_spm, next_units, next_address, 1'b1);
    send_vector(OP_MUL, W8, 'h0000, 'h0600, 'h0600, 32 * (delay + 8));
    send_wait(1'b1);
    while (marked_transfer_cycle < 0 || cycle < marked_transfer_cycle + delay)
      @(posedge clk);
    settle();

    l2.owed_after_edge(least, most);
    if (least == 0)
      fail($sformatf("%s: no transfer owed at the link reset, so the case was not tested", name));
    foreach (owed[position])
      if (owed[position].index == index)
        owed[position].either_error = 1'b1;
    for (int offset = 0; offset < 16 * units; offset++)
      model.spm_unknown[model.wrap(spm + offset)] = 1'b1;
    link_reset(1);
    await_responses(name, 3000, answered_all);
    l2.read_latency = 2;
    l2.latency_spread = 4;
    if (!answered_all) begin
      recover();
      return;
    end

    if (!answered_error(index, ended))
      fail($sformatf("%s: no response of the command", name));
    else if (!ended)
      fail($sformatf("%s: answered without the error bit, with %0d transfers in flight at the link reset", name,
                     least));
    else
      $display("link reset in %s: ended with the error bit", name);
    model.error_bits[0] = 1'b1;
    forget_dma_figures();
    check_spm_range(name, spm, old_bytes, new_bytes, 1'b1);
    check_spm_range({name, ", next DMA_IN"}, next_spm, next_old, next_new, 1'b0);
    compare_l2();
  endtask

  task automatic run_link_reset();
    int core_delays [11] = '{1, 2, 3, 4, 5, 6, 8, 12, 17, 24, 32};
    int alone_delays [3] = '{2, 5, 32};
    cycle_limit = 400000;
    load_spm(0, SPM_UNITS);

    // Commands taken in the link reset
    foreach (core_delays[index])
      dma_in_link_reset(OP_DMA_IN, core_delays[index], 1'b0);
    foreach (core_delays[index])
      if (index % 2 == 0)
        dma_in_link_reset(OP_DMA_OUT, core_delays[index], 1'b0);
    foreach (alone_delays[index]) begin
      dma_in_link_reset(OP_DMA_IN, alone_delays[index], 1'b1);
      dma_in_link_reset(OP_DMA_OUT, alone_delays[index], 1'b1);
    end

    // Drain ended by the link reset
    dma_behind_drain(OP_DMA_IN, 1, 1);
    dma_behind_drain(OP_DMA_IN, 12, 4);
    dma_behind_drain(OP_DMA_OUT, 1, 2);
    dma_behind_drain(OP_DMA_OUT, 30, 3);

    // Transfers held in flight
    dma_across_link_reset(OP_DMA_IN, 24, R_HELD, 5, 1, 2);
    dma_across_link_reset(OP_DMA_IN, 120, R_HELD, 37, 4, 50);
    dma_across_link_reset(OP_DMA_IN, 40, AR_HELD, 0, 2);
    dma_across_link_reset(OP_DMA_IN, 64, AR_HELD, 6, 3, 10);
    dma_across_link_reset(OP_DMA_OUT, 48, W_HELD, 9, 2);
    dma_across_link_reset(OP_DMA_OUT, 33, B_HELD, 0, 1);
    dma_across_link_reset(OP_DMA_OUT, 20, AW_HELD, 0, 4);

    // Random points
    for (int trial = 0; trial < 8; trial++) begin
      int units = pick(24, 120);
      dma_across_link_reset(OP_DMA_IN, units, R_HELD, pick(1, units - 2), pick(1, 4), pick(2, 50));
    end
    for (int trial = 0; trial < 10; trial++) begin
      int units = pick(24, 120);
      dma_across_link_reset(OP_DMA_IN, units, R_FLOWING, pick(1, units), pick(1, 4), pick(2, 50));
    end
    for (int trial = 0; trial < 6; trial++) begin
      int units = pick(24, 120);
      dma_across_link_reset(OP_DMA_OUT, units, (trial % 2 == 0) ? W_HELD : W_FLOWING, pick(1, units - 2),
                            pick(1, 4));
    end

    // Last R beat at the reset
    dma_across_link_reset(OP_DMA_IN, 30, R_FLOWING, 30, 2);
    dma_across_link_reset(OP_DMA_IN, 31, R_FLOWING, 30, 1, 5);

    // Nothing in flight
    dma_across_link_reset(OP_DMA_IN, 16, R_DONE, 16, 2);
    dma_across_link_reset(OP_DMA_IN, 12, R_DONE, 12, 4, 20);

    // Rows waiting for write slots
    for (int delay = 24; delay < 44; delay++)
      dma_in_under_stream_link_reset(delay);
    expect_idle_registers();
    expect_write(REG_ERROR, 32'h3, 4'hF, OKAY);
    check_spm();
  endtask
