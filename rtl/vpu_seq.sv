// Sequencer: dispatch, group issue, hazard check, write slot table and response buffer.
module vpu_seq
  import vpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // registered core reset

  // COMMAND QUEUE
  input  logic                  q_valid,          // head command present (queue head or bypassed port register)
  input  logic [63:0]           q_data,
  output logic                  q_pop,            // head taken in this cycle

  // ISSUE, READ PATH
  // Registered at the issue edge (IS); the slices sample iss_ctl one edge later.
  output ctl_t                  iss_ctl [SLICES],
  output logic                  iss_rd_valid,     // a vector group or a DMA read uses the read path
  output logic                  iss_rd_dma,       // RO data goes to the DMA, not to the slices
  output logic [4:0]            iss_rot_a,        // source A address modulo 32
  output logic [4:0]            iss_rot_b,
  output logic [5:0]            iss_cnt,          // operand bytes in the group, 0 to 32; later bytes read as 0

  // WRITE BACK
  // Registered; sampled with the results by the WI registers, two edges before the macro write.
  output logic                  wb_valid,
  output logic                  wb_dma,           // data from dma_wdata, not from the slices
  output logic                  wb_sum,           // DOT with the sum flag
  output logic [ADDR_W-1:0]     wb_dst,
  output logic [5:0]            wb_cnt,           // bytes written, 0 to 32

  // DMA COMMANDS
  output logic                  dma_cmd_valid,
  input  logic                  dma_cmd_ready,
  output logic                  dma_cmd_out,      // 1 for DMA_OUT
  output logic [ADDR_W-1:0]     dma_cmd_spm,
  output logic [9:0]            dma_cmd_units,
  output logic [31:0]           dma_cmd_l2,
  output logic [TAG_W-1:0]      dma_cmd_tag,
  output logic                  dma_cmd_respond,
  input  logic                  dma_busy,         // a DMA command is accepted and not complete
  input  logic                  dma_done,         // one cycle per completed DMA command
  input  logic [TAG_W-1:0]      dma_done_tag,
  input  logic                  dma_done_respond,
  input  logic                  dma_done_error,

  // DMA ROWS
  input  logic                  dma_wr_req,       // a staging row waits for a scratchpad write
  input  logic [ADDR_W-1:0]     dma_wr_dst,
  input  logic [5:0]            dma_wr_cnt,
  output logic                  dma_wr_grant,     // the waiting row has a write slot
  output logic                  dma_wr_fetch,     // read the oldest granted row now; its data is due at the WI edge
  input  logic                  dma_rd_req,       // a staging row waits for a scratchpad read
  input  logic [ADDR_W-1:0]     dma_rd_src,
  input  logic [5:0]            dma_rd_cnt,
  output logic                  dma_rd_grant,     // the read issues at this edge

  // RESPONSES
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [31:0]           rsp_data,

  // STATUS
  output logic                  stat_busy,
  output logic [4:0]            stat_rsp_used,
  output logic                  done_pulse,       // one command completed
  output logic                  reserved_op       // a reserved opcode reached the sequencer
);

  localparam int HAZARD_FIRST = 2;                  // earlier writes are seen by the group's read
  localparam int HAZARD_COUNT = LAT_MUL - HAZARD_FIRST;

  // HEAD DECODE
  logic [4:0]        head_op;
  logic [1:0]        head_width;
  logic              head_respond;
  logic              head_sum;
  logic [ADDR_W-1:0] head_dst;
  logic [ADDR_W-1:0] head_src_a;
  logic [ADDR_W-1:0] head_src_b;
  logic [LEN_W-1:0]  head_length;
  logic              head_alu;
  logic              head_muldot;
  logic              head_dot;
  logic              head_dma;
  logic              head_wait;
  logic              head_reserved;
  logic              head_last;
  logic [5:0]        head_cnt;

  assign head_op      = q_data[CMD_OP_LSB +: 5];
  assign head_width   = q_data[CMD_WIDTH_LSB +: 2];
  assign head_respond = q_data[CMD_RESPOND];
  assign head_sum     = q_data[CMD_SUM];
  assign head_dst     = q_data[CMD_DST_LSB +: ADDR_W];
  assign head_src_a   = q_data[CMD_SRCA_LSB +: ADDR_W];
  assign head_src_b   = q_data[CMD_SRCB_LSB +: ADDR_W];
  assign head_length  = q_data[CMD_LEN_LSB +: LEN_W];

  assign head_alu      = head_op <= OP_SLTU;
  assign head_muldot   = head_op[4:1] == OP_MUL[4:1];
  assign head_dot      = head_op == OP_DOT;
  assign head_dma      = head_op[4:1] == OP_DMA_IN[4:1];
  assign head_wait     = head_op == OP_WAIT;
  assign head_reserved = ~head_alu & ~head_muldot & ~head_dma & ~head_wait;
  assign head_last     = head_length <= LEN_W'(GROUP_BYTES);
  assign head_cnt      = (head_length[LEN_W-1:5] != '0) ? 6'd32 : {1'b0, head_length[4:0]};

  // COMMAND IN HAND
  // The group after the one at the issue register: its addresses, bytes left and count are ready a cycle early.
  logic              cur_active;
  logic [4:0]        cur_op;
  logic [1:0]        cur_width;
  logic              cur_sum;
  logic              cur_respond;
  logic [TAG_W-1:0]  cur_tag;
  logic              cur_muldot;
  logic              cur_dot;
  logic [ADDR_W-1:0] cur_src_a;
  logic [ADDR_W-1:0] cur_src_b;
  logic [ADDR_W-1:0] cur_dst;
  logic [LEN_W-1:0]  cur_left;
  logic [5:0]        cur_cnt;
  logic              cur_last;

  // CANDIDATE GROUP
  logic              rsp_full;
  logic [TAG_W-1:0]  rsp_tag;
  logic              head_rsp_ok;
  logic              cand_valid;
  logic [4:0]        cand_op;
  logic [1:0]        cand_width;
  logic              cand_sum;
  logic              cand_respond;
  logic [TAG_W-1:0]  cand_tag;
  logic              cand_muldot;
  logic              cand_dot;
  logic [ADDR_W-1:0] cand_src_a;
  logic [ADDR_W-1:0] cand_src_b;
  logic [ADDR_W-1:0] cand_dst;
  logic [LEN_W-1:0]  cand_left;
  logic [5:0]        cand_cnt;
  logic              cand_last;
  logic              cand_writes;
  logic [ADDR_W-1:0] write_dst;
  logic [5:0]        write_cnt;

  assign head_rsp_ok = ~head_respond | ~rsp_full;

  assign cand_valid   = cur_active | (q_valid & (head_alu | head_muldot) & head_rsp_ok);
  assign cand_op      = cur_active ? cur_op      : head_op;
  assign cand_width   = cur_active ? cur_width   : head_width;
  assign cand_sum     = cur_active ? cur_sum     : head_sum;
  assign cand_respond = cur_active ? cur_respond : head_respond;
  assign cand_tag     = cur_active ? cur_tag     : rsp_tag;
  assign cand_muldot  = cur_active ? cur_muldot  : head_muldot;
  assign cand_dot     = cur_active ? cur_dot     : head_dot;
  assign cand_src_a   = cur_active ? cur_src_a   : head_src_a;
  assign cand_src_b   = cur_active ? cur_src_b   : head_src_b;
  assign cand_dst     = cur_active ? cur_dst     : head_dst;
  assign cand_left    = cur_active ? cur_left    : head_length;
  assign cand_cnt     = cur_active ? cur_cnt     : head_cnt;
  assign cand_last    = cur_active ? cur_last    : head_last;

  // Only the last DOT group writes: eight words, or their sum as one aligned word
  assign cand_writes = ~cand_dot | cand_last;
  assign write_dst   = (cand_dot & cand_sum) ? {cand_dst[ADDR_W-1:2], 2'b00} : cand_dst;
  assign write_cnt   = cand_dot ? (cand_sum ? 6'd4 : 6'd32) : cand_cnt;

  // ISSUE CHECKS
  logic              alu_free;
  logic              mul_free;
  logic              slot_ok;
  logic              pace_ok;
  logic              hazard;
  logic              rd_aged;
  logic              issue;
  logic              rd_grant;
  logic              hazard_valid [HAZARD_COUNT];
  logic [ADDR_W-1:0] hazard_start [HAZARD_COUNT];
  logic [6:0]        hazard_end   [HAZARD_COUNT];

  assign slot_ok = ~cand_writes | (cand_muldot ? mul_free : alu_free);

  vpu_seq_hazard #(
    .ENTRIES     (HAZARD_COUNT)
  ) u_hazard (
    .src_a       (cand_src_a),
    .src_b       (cand_src_b),
    .entry_valid (hazard_valid),
    .entry_start (hazard_start),
    .entry_end   (hazard_end),
    .hazard      (hazard)
  );

  // With four multiplier lanes a MUL or DOT group takes the lanes for two cycles
  if (MUL_LANES < LANES) begin : g_pace
    logic muldot_issued;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        muldot_issued <= 1'b0;
      end else begin
        muldot_issued <= issue & cand_muldot;
      end
    end

    assign pace_ok = ~(cand_muldot & muldot_issued);
  end else begin : g_no_pace
    assign pace_ok = 1'b1;
  end

  assign issue    = cand_valid & slot_ok & pace_ok & ~rd_aged & ~hazard;
  assign rd_grant = dma_rd_req & ~issue;

  assign dma_rd_grant = rd_grant;

  // DMA READ AGE
  logic [4:0] rd_age;

  assign rd_aged = rd_age == 5'(DMA_AGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_age <= '0;
    end else if (rd_grant || !dma_rd_req) begin
      rd_age <= '0;
    end else if (!rd_aged) begin
      rd_age <= rd_age + 5'd1;
    end
  end

  // DISPATCH
  // A vector command leaves the queue when its first group issues. WAIT and reserved opcodes complete here.
  logic head_free;
  logic dispatch_vector;
  logic dispatch_dma;
  logic dispatch_wait;
  logic dispatch_reserved;
  logic vec_pending;
  logic vec_pending_later;

  assign head_free         = q_valid & ~cur_active & head_rsp_ok;
  assign dispatch_vector   = issue & ~cur_active;
  assign dispatch_dma      = head_free & head_dma & (~dma_cmd_valid | dma_cmd_ready);
  assign dispatch_wait     = head_free & head_wait & ~vec_pending_later & ~dma_busy & ~dma_cmd_valid;
  assign dispatch_reserved = head_free & head_reserved;

  assign q_pop = dispatch_vector | dispatch_dma | dispatch_wait | dispatch_reserved;

  // NEXT GROUP
  logic [LEN_W-1:0]  next_left;
  logic [ADDR_W-1:0] next_src_a;
  logic [ADDR_W-1:0] next_src_b;
  logic [ADDR_W-1:0] next_dst;
  logic [5:0]        next_cnt;
  logic              next_last;

  assign next_left  = cand_left - LEN_W'(GROUP_BYTES);
  assign next_src_a = cand_src_a + ADDR_W'(GROUP_BYTES);
  assign next_src_b = cand_src_b + ADDR_W'(GROUP_BYTES);
  assign next_dst   = cand_dot ? cand_dst : cand_dst + ADDR_W'(GROUP_BYTES);
  assign next_cnt   = (next_left[LEN_W-1:5] != '0) ? 6'd32 : {1'b0, next_left[4:0]};
  assign next_last  = cand_left <= LEN_W'(2 * GROUP_BYTES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
    end else if (issue) begin
      cur_active <= ~cand_last;
    end
  end

  // Loaded from the head on every idle cycle, since the fields only count once cur_active is set
  always_ff @(posedge clk) begin
    if (!cur_active) begin
      cur_op      <= head_op;
      cur_width   <= head_width;
      cur_sum     <= head_sum;
      cur_respond <= head_respond;
      cur_tag     <= rsp_tag;
      cur_muldot  <= head_muldot;
      cur_dot     <= head_dot;
    end
    if (!cur_active || issue) begin
      cur_src_a <= next_src_a;
      cur_src_b <= next_src_b;
      cur_dst   <= next_dst;
      cur_left  <= next_left;
      cur_cnt   <= next_cnt;
      cur_last  <= next_last;
    end
  end

  // ISSUE REGISTERS
  // One copy of the slice control per slice, each driving its own long route. The keep attribute stops
  // synthesis from merging the copies.
  logic [1:0] issue_width;

  // Width 3 runs as 32 bits
  assign issue_width = {cand_width[1], cand_width[0] & ~cand_width[1]};

  for (genvar s = 0; s < SLICES; s++) begin : g_iss_ctl
    logic              valid;
    logic              ren_a;
    logic              ren_b;
    logic [4:0]        op;
    logic [1:0]        width;
    logic              first;
    logic              last;
    logic              sum;
    logic [ADDR_W-1:0] src_a;
    logic [ADDR_W-1:0] src_b;
    ctl_t              ctl;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        ren_a <= 1'b0;
        ren_b <= 1'b0;
      end else begin
        valid <= issue;
        ren_a <= issue | rd_grant;
        ren_b <= issue;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      op    <= cand_op;
      width <= issue_width;
      first <= cand_dot & ~cur_active;
      last  <= cand_dot & cand_last;
      sum   <= cand_dot & cand_sum;
      src_a <= rd_grant ? dma_rd_src : cand_src_a;
      src_b <= cand_src_b;
    end

    always_comb begin
      ctl.valid = valid;
      ctl.op    = op;
      ctl.width = width;
      ctl.first = first;
      ctl.last  = last;
      ctl.sum   = sum;
      ctl.ren_a = ren_a;
      ctl.ren_b = ren_b;
      ctl.src_a = src_a;
      ctl.src_b = src_b;
    end

    assign iss_ctl[s] = ctl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_rd_valid <= 1'b0;
      iss_rd_dma   <= 1'b0;
    end else begin
      iss_rd_valid <= issue | rd_grant;
      iss_rd_dma   <= rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    iss_rot_a <= rd_grant ? dma_rd_src[4:0] : cand_src_a[4:0];
    iss_rot_b <= cand_src_b[4:0];
    iss_cnt   <= rd_grant ? dma_rd_cnt : cand_cnt;
  end

  // WRITE SLOTS
  logic             vec_done;
  logic             vec_done_respond;
  logic [TAG_W-1:0] vec_done_tag;

  vpu_seq_slots #(
    .HAZARD_FIRST      (HAZARD_FIRST),
    .HAZARD_COUNT      (HAZARD_COUNT)
  ) u_slots (
    .clk               (clk),
    .rst_n             (rst_n),
    .alu_free          (alu_free),
    .mul_free          (mul_free),
    .vec_take          (issue & cand_writes),
    .vec_mul           (cand_muldot),
    .vec_dst           (write_dst),
    .vec_cnt           (write_cnt),
    .vec_sum           (cand_dot & cand_sum),
    .vec_done          (cand_last),
    .vec_respond       (cand_respond),
    .vec_tag           (cand_tag),
    .hazard_valid      (hazard_valid),
    .hazard_start      (hazard_start),
    .hazard_end        (hazard_end),
    .vec_pending       (vec_pending),
    .vec_pending_later (vec_pending_later),
    .done              (vec_done),
    .done_respond      (vec_done_respond),
    .done_tag          (vec_done_tag),
    .dma_wr_req        (dma_wr_req),
    .dma_wr_dst        (dma_wr_dst),
    .dma_wr_cnt        (dma_wr_cnt),
    .dma_wr_grant      (dma_wr_grant),
    .dma_wr_fetch      (dma_wr_fetch),
    .wb_valid          (wb_valid),
    .wb_dma            (wb_dma),
    .wb_sum            (wb_sum),
    .wb_dst            (wb_dst),
    .wb_cnt            (wb_cnt)
  );

  // DMA COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_cmd_valid <= 1'b0;
    end else if (dispatch_dma) begin
      dma_cmd_valid <= 1'b1;
    end else if (dma_cmd_ready) begin
      dma_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_dma) begin
      dma_cmd_out     <= head_op == OP_DMA_OUT;
      dma_cmd_spm     <= head_dst;
      dma_cmd_units   <= q_data[CMD_DMALEN_LSB +: 10];
      dma_cmd_l2      <= q_data[CMD_L2_LSB +: 32];
      dma_cmd_tag     <= rsp_tag;
      dma_cmd_respond <= head_respond;
    end
  end

  // RESPONSES
  vpu_rsp_buf u_rsp (
    .clk         (clk),
    .rst_n       (rst_n),
    .full        (rsp_full),
    .alloc_tag   (rsp_tag),
    .alloc       (q_pop & head_respond),
    .alloc_op    (head_op),
    .alloc_done  (head_wait | head_reserved),
    .alloc_error (head_reserved),
    .vec_fill    (vec_done & vec_done_respond),
    .vec_tag     (vec_done_tag),
    .dma_fill    (dma_done & dma_done_respond),
    .dma_tag     (dma_done_tag),
    .dma_error   (dma_done_error),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .used        (stat_rsp_used)
  );

  // COMPLETIONS
  // A vector write, a DMA command and a WAIT or reserved opcode can complete at one edge. The extra ones wait
  // in a count and leave as one pulse per cycle. No more than 15 can be owed.
  logic [3:0] owed;
  logic [4:0] owed_total;

  assign owed_total = 5'(owed) + 5'(vec_done) + 5'(dma_done) + 5'(dispatch_wait | dispatch_reserved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= '0;
      done_pulse  <= 1'b0;
      reserved_op <= 1'b0;
      stat_busy   <= 1'b0;
    end else begin
      owed        <= 4'(owed_total - 5'(owed_total != '0));
      done_pulse  <= owed_total != '0;
      reserved_op <= dispatch_reserved;
      stat_busy   <= q_valid | cur_active | vec_pending | dma_cmd_valid | dma_busy;
    end
  end

  // CHECKS
  // Judged only once a reset has acted, since a random start leaves the state unknown.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (owed_total <= 5'd16);
      assert (!(issue && rd_aged));
    end
  end

endmodule
