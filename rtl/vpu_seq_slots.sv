// Write slot table with one entry per coming macro write edge.
module vpu_seq_slots
  import vpu_pkg::*;
#(
  parameter int HAZARD_FIRST = 2,
  parameter int HAZARD_COUNT = LAT_MUL - HAZARD_FIRST
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // VECTOR GROUP
  output logic                  alu_free,         // a LAT_ALU write may issue now
  output logic                  mul_free,         // a LAT_MUL write may issue now
  input  logic                  vec_take,         // a writing group issues at this edge
  input  logic                  vec_mul,          // with latency LAT_MUL
  input  logic [ADDR_W-1:0]     vec_dst,
  input  logic [5:0]            vec_cnt,
  input  logic                  vec_sum,
  input  logic                  vec_done,         // last write of its command
  input  logic                  vec_respond,
  input  logic [TAG_W-1:0]      vec_tag,

  // PENDING VECTOR WRITES
  output logic                  hazard_valid [HAZARD_COUNT],
  output logic [ADDR_W-1:0]     hazard_start [HAZARD_COUNT],
  output logic [6:0]            hazard_end   [HAZARD_COUNT],
  output logic                  vec_pending,      // a vector write is not yet done
  output logic                  vec_pending_later,// one is due after the next edge
  output logic                  done,             // a command's last write is at the next edge
  output logic                  done_respond,
  output logic [TAG_W-1:0]      done_tag,

  // DMA ROWS
  input  logic                  dma_wr_req,
  input  logic [ADDR_W-1:0]     dma_wr_dst,
  input  logic [5:0]            dma_wr_cnt,
  output logic                  dma_wr_grant,
  output logic                  dma_wr_fetch,

  // WRITE BACK
  output logic                  wb_valid,
  output logic                  wb_dma,
  output logic                  wb_sum,
  output logic [ADDR_W-1:0]     wb_dst,
  output logic [5:0]            wb_cnt
);

  // During a cycle, entry k holds the write that the macros sample k + 1 edges later. A group issued at the
  // next edge with latency L therefore wants entry L.
  localparam int WB_SLOT    = 2;                    // WI samples wb_* at the end of this cycle
  localparam int FETCH_SLOT = WB_SLOT + 1;          // staging read one cycle ahead of WI
  localparam int DMA_NEAR   = FETCH_SLOT + 1;       // dma_wr_fetch is registered
  localparam int DMA_FAR    = DMA_SLOT_AGED - 1;    // last entry that no vector group can want
  localparam int TOP        = SLOTS - 1;            // never held: nothing is ever inserted above it

  // TABLE
  logic              busy    [FETCH_SLOT:TOP-1];
  logic              vec     [0:LAT_MUL-1];
  logic              last    [0:LAT_MUL-1];
  logic              respond [0:LAT_MUL-1];
  logic [TAG_W-1:0]  tag     [0:LAT_MUL-1];
  logic [ADDR_W-1:0] addr    [WB_SLOT:TOP-1];       // destination minus 31, or the DMA row destination
  logic [6:0]        stop    [WB_SLOT:LAT_MUL-1];
  logic [5:0]        cnt     [FETCH_SLOT:TOP-1];
  logic              sum     [FETCH_SLOT:LAT_MUL-1];

  // NEW VECTOR ENTRY
  logic [ADDR_W-1:0] vec_start;
  logic [5:0]        vec_reach;
  logic [6:0]        vec_stop;

  assign vec_start = vec_dst - ADDR_W'(31);
  assign vec_reach = (vec_cnt == 6'd0) ? 6'd32 : vec_cnt + 6'd31;
  assign vec_stop  = {1'b0, vec_start[5:0]} + {1'b0, vec_reach};

  // DMA ROW AGE
  logic [4:0] dma_age;
  logic       dma_aged;

  assign dma_aged = dma_age == 5'(DMA_AGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_age <= '0;
    end else if (dma_wr_grant || !dma_wr_req) begin
      dma_age <= '0;
    end else if (!dma_aged) begin
      dma_age <= dma_age + 5'd1;
    end
  end

  // DMA SLOT CHOICE
  // Rows keep their order, so a row only takes a slot behind the last DMA entry. An aged row may reach past
  // DMA_FAR into the vector slots, and the vector check below then holds the group that wants the same one.
  logic held       [DMA_NEAR:TOP];
  logic held_dma   [DMA_NEAR:TOP];
  logic dma_behind [DMA_NEAR:TOP];
  logic dma_open   [DMA_NEAR:TOP];
  logic dma_take   [DMA_NEAR:TOP];
  logic taken;

  always_comb begin
    for (int k = DMA_NEAR; k < TOP; k++) begin
      held[k] = busy[k];
    end
    held[TOP] = 1'b0;
    for (int k = DMA_NEAR; k <= TOP; k++) begin
      held_dma[k] = held[k];
    end
    for (int k = DMA_NEAR; k < LAT_MUL; k++) begin
      held_dma[k] = busy[k] & ~vec[k];
    end
    dma_behind[TOP] = 1'b0;
    for (int k = TOP - 1; k >= DMA_NEAR; k--) begin
      dma_behind[k] = dma_behind[k + 1] | held_dma[k + 1];
    end
    taken = 1'b0;
    for (int k = DMA_NEAR; k <= TOP; k++) begin
      dma_open[k] = ~held[k] & ~dma_behind[k] & ((k <= DMA_FAR) | dma_aged);
      dma_take[k] = dma_wr_req & dma_open[k] & ~taken;
      taken       = taken | dma_open[k];
    end
  end

  assign dma_wr_grant = dma_wr_req & taken;

  // VECTOR SLOT CHECK
  // Vector writes stay in issue order, so an ALU group also waits for every MUL or DOT write behind its slot.
  logic mul_behind;

  always_comb begin
    mul_behind = 1'b0;
    for (int k = LAT_ALU + 1; k < LAT_MUL; k++) begin
      mul_behind = mul_behind | vec[k];
    end
  end

  assign alu_free = ~held[LAT_ALU] & ~dma_take[LAT_ALU] & ~mul_behind;
  assign mul_free = ~held[LAT_MUL] & ~dma_take[LAT_MUL];

  // SHIFT AND INSERT
  // Vector fields at an insertion entry load the new group whenever the entry is free, because only the late
  // issue decision sets the flags.
  logic alu_insert;
  logic mul_insert;
  logic alu_open;
  logic mul_open;

  assign alu_insert = vec_take & ~vec_mul;
  assign mul_insert = vec_take & vec_mul;
  assign alu_open   = ~held[LAT_ALU] & ~dma_take[LAT_ALU];
  assign mul_open   = ~held[LAT_MUL] & ~dma_take[LAT_MUL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = FETCH_SLOT; k < TOP; k++) begin
        busy[k] <= 1'b0;
      end
      for (int k = 0; k < LAT_MUL; k++) begin
        vec[k] <= 1'b0;
      end
    end else begin
      for (int k = FETCH_SLOT; k < TOP; k++) begin
        busy[k] <= held[k + 1] | dma_take[k + 1];
      end
      for (int k = 0; k < LAT_MUL - 1; k++) begin
        vec[k] <= vec[k + 1];
      end
      busy[LAT_ALU - 1] <= held[LAT_ALU] | dma_take[LAT_ALU] | alu_insert;
      vec[LAT_ALU - 1]  <= vec[LAT_ALU] | alu_insert;
      busy[LAT_MUL - 1] <= held[LAT_MUL] | dma_take[LAT_MUL] | mul_insert;
      vec[LAT_MUL - 1]  <= mul_insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAT_MUL - 1; k++) begin
      last[k]    <= last[k + 1];
      respond[k] <= respond[k + 1];
      tag[k]     <= tag[k + 1];
    end
    for (int k = WB_SLOT; k < LAT_MUL - 1; k++) begin
      stop[k] <= stop[k + 1];
    end
    for (int k = FETCH_SLOT; k < LAT_MUL - 1; k++) begin
      sum[k] <= sum[k + 1];
    end
    for (int k = WB_SLOT; k < TOP - 1; k++) begin
      addr[k] <= addr[k + 1];
    end
    for (int k = FETCH_SLOT; k < TOP - 1; k++) begin
      cnt[k] <= cnt[k + 1];
    end

    for (int k = DMA_NEAR - 1; k < TOP - 1; k++) begin
      if (dma_take[k + 1]) begin
        addr[k] <= dma_wr_dst;
        cnt[k]  <= dma_wr_cnt;
      end
    end
    addr[TOP - 1] <= dma_wr_dst;
    cnt[TOP - 1]  <= dma_wr_cnt;

    if (alu_open) begin
      last[LAT_ALU - 1]    <= vec_done;
      respond[LAT_ALU - 1] <= vec_respond;
      tag[LAT_ALU - 1]     <= vec_tag;
      addr[LAT_ALU - 1]    <= vec_start;
      stop[LAT_ALU - 1]    <= vec_stop;
      cnt[LAT_ALU - 1]     <= vec_cnt;
      sum[LAT_ALU - 1]     <= vec_sum;
    end
    last[LAT_MUL - 1]    <= vec_done;
    respond[LAT_MUL - 1] <= vec_respond;
    tag[LAT_MUL - 1]     <= vec_tag;
    stop[LAT_MUL - 1]    <= vec_stop;
    sum[LAT_MUL - 1]     <= vec_sum;
    if (mul_open) begin
      addr[LAT_MUL - 1] <= vec_start;
      cnt[LAT_MUL - 1]  <= vec_cnt;
    end
  end

  // PENDING WRITES
  always_comb begin
    for (int k = 0; k < HAZARD_COUNT; k++) begin
      hazard_valid[k] = vec[HAZARD_FIRST + k];
      hazard_start[k] = addr[HAZARD_FIRST + k];
      hazard_end[k]   = stop[HAZARD_FIRST + k];
    end
    vec_pending_later = 1'b0;
    for (int k = 1; k < LAT_MUL; k++) begin
      vec_pending_later = vec_pending_later | vec[k];
    end
  end

  assign vec_pending  = vec[0] | vec_pending_later;
  assign done         = vec[0] & last[0];
  assign done_respond = respond[0];
  assign done_tag     = tag[0];

  // WRITE BACK AND STAGING FETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid     <= 1'b0;
      wb_dma       <= 1'b0;
      dma_wr_fetch <= 1'b0;
    end else begin
      wb_valid     <= busy[FETCH_SLOT];
      wb_dma       <= busy[FETCH_SLOT] & ~vec[FETCH_SLOT];
      dma_wr_fetch <= (busy[DMA_NEAR] & ~vec[DMA_NEAR]) | dma_take[DMA_NEAR];
    end
  end

  always_ff @(posedge clk) begin
    wb_sum <= vec[FETCH_SLOT] & sum[FETCH_SLOT];
    wb_dst <= vec[FETCH_SLOT] ? addr[FETCH_SLOT] + ADDR_W'(31) : addr[FETCH_SLOT];
    wb_cnt <= cnt[FETCH_SLOT];
  end

endmodule
