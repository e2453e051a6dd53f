module vpu_l2_model
  import vpu_model_pkg::*;
(
  input  logic          clk,
  input  logic          link_rst_n,     // L2 is reset with the link
  input  logic          rst_n,          // core reset, marks what is owed when it arrives
  input  longint        cycle,

  input  logic [0:0]    m_axi_awid,
  input  logic [31:0]   m_axi_awaddr,
  input  logic [7:0]    m_axi_awlen,
  input  logic [2:0]    m_axi_awsize,
  input  logic [1:0]    m_axi_awburst,
  input  logic          m_axi_awvalid,
  output logic          m_axi_awready,
  input  logic [127:0]  m_axi_wdata,
  input  logic [15:0]   m_axi_wstrb,
  input  logic          m_axi_wlast,
  input  logic          m_axi_wvalid,
  output logic          m_axi_wready,
  output logic [0:0]    m_axi_bid,
  output logic [1:0]    m_axi_bresp,
  output logic          m_axi_bvalid,
  input  logic          m_axi_bready,
  input  logic [0:0]    m_axi_arid,
  input  logic [31:0]   m_axi_araddr,
  input  logic [7:0]    m_axi_arlen,
  input  logic [2:0]    m_axi_arsize,
  input  logic [1:0]    m_axi_arburst,
  input  logic          m_axi_arvalid,
  output logic          m_axi_arready,
  output logic [0:0]    m_axi_rid,
  output logic [127:0]  m_axi_rdata,
  output logic [1:0]    m_axi_rresp,
  output logic          m_axi_rlast,
  output logic          m_axi_rvalid,
  input  logic          m_axi_rready
);

  typedef struct {
    beat_t  first;
    int     beats;
    int     done;
    bit     pre_reset;      // owed when a core reset arrived
    longint due;            // first cycle its next R beat or its B may go out
  } burst_t;

  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [0:0]  id;
  } request_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } write_beat_t;

  localparam int R_STALL_LIMIT = 64;

  // SETTINGS
  int ready_percent = 100;      // AWREADY, WREADY, ARREADY
  bit hold_aw = 1'b0;
  bit hold_w = 1'b0;
  bit hold_ar = 1'b0;
  bit hold_r = 1'b0;            // no new R beat is offered
  bit hold_b = 1'b0;
  bit long_stalls = 1'b0;       // now and then a ready stays low for up to 300 cycles
  int read_latency = 2;         // cycles from AR to the first R beat, at least
  int read_gap_percent = 0;     // R beats held back in this share of cycles
  int write_latency = 1;        // cycles from the last W beat to B, at least
  int latency_spread = 4;

  // STATE
  bit [127:0] memory [beat_t];
  bit [127:0] staged [beat_t];          // W data that becomes visible with its B response
  bit [15:0]  staged_strobe [beat_t];
  bit [1:0]   error_map [block_t];
  burst_t     reads [$];
  burst_t     writes [$];       // AW taken, W beats owed
  burst_t     replies [$];      // B owed
  int         early_beats;      // W beats taken for the AW on the bus before its handshake
  bit         early_pre_reset;
  bit         ar_pre_reset;     // the AR on the bus was offered when a core reset arrived
  bit         aw_pre_reset;

  request_t    ar_held;
  request_t    aw_held;
  write_beat_t w_held;
  bit          ar_waiting;
  bit          aw_waiting;
  bit          w_waiting;
  bit          link_reset_q;
  bit          link_reset_qq;
  bit          core_reset_q;
  bit          core_reset_qq;
  bit          link_known;      // the link reset has acted once
  longint      arrival_cycle;   // edge after the one that first sampled the core reset low
  longint      w_offered_at;    // edge that first sampled the W beat on the bus
  int          r_stalled;
  int          stall_aw;
  int          stall_w;
  int          stall_ar;

  // FIGURES
  int         errors;
  longint     beats_read;       // outside the link drain, since the last clear
  longint     beats_written;    // with WSTRB = 0xFFFF, outside the link drain
  longint     beats_drained;    // with WSTRB = 0
  longint     last_r_cycle;
  longint     last_b_cycle;

  function automatic void fail(string message);
    errors++;
    $error("L2 at cycle %0d: %s", cycle, message);
  endfunction

  // MEMORY
  function automatic bit [127:0] peek(beat_t beat);
    if (memory.exists(beat))
      return memory[beat];
    return l2_initial(beat);
  endfunction

  function automatic void poke(beat_t beat, bit [127:0] data);
    memory[beat] = data;
  endfunction

  function automatic bit [1:0] response(beat_t beat);
    block_t block = beat[27:4];
    if (error_map.exists(block))
      return error_map[block];
    return 2'b00;
  endfunction

  function automatic void set_error(block_t block, bit [1:0] code);
    error_map[block] = code;
  endfunction

  function automatic void stage(beat_t beat, bit [127:0] data, bit [15:0] strobe);
    bit [127:0] value;
    bit [15:0]  mask;
    value = staged.exists(beat) ? staged[beat] : 128'h0;
    mask = staged_strobe.exists(beat) ? staged_strobe[beat] : 16'h0;
    for (int part = 0; part < 16; part++)
      if (strobe[part])
        value[8*part +: 8] = data[8*part +: 8];
    staged[beat] = value;
    staged_strobe[beat] = mask | strobe;
  endfunction

  // A burst to an errored block writes nothing
  function automatic void commit(burst_t burst);
    for (int index = 0; index < burst.beats; index++) begin
      beat_t beat = burst.first + beat_t'(index);
      if (staged.exists(beat)) begin
        if (response(beat) == 2'b00) begin
          bit [127:0] value = peek(beat);
          for (int part = 0; part < 16; part++)
            if (staged_strobe[beat][part])
              value[8*part +: 8] = staged[beat][8*part +: 8];
          memory[beat] = value;
        end
        staged.delete(beat);
        staged_strobe.delete(beat);
      end
    end
  endfunction

  // Mismatches against the model
  function automatic int compare(vpu_model model);
    beat_t beats [$];
    int    mismatches = 0;
    foreach (memory[beat])
      beats.push_back(beat);
    foreach (model.l2[beat])
      if (!memory.exists(beat))
        beats.push_back(beat);
    foreach (beats[index]) begin
      bit [127:0] actual = peek(beats[index]);
      bit [127:0] expected = model.l2_read(beats[index]);
      bit [15:0]  unknown = model.l2_read_unknown(beats[index]);
      for (int part = 0; part < 16; part++)
        if (!unknown[part] && actual[8*part +: 8] != expected[8*part +: 8]) begin
          if (mismatches < 8)
            $display("L2 0x%08h: 0x%02h, model 0x%02h", {beats[index], 4'h0} + 32'(part),
                     actual[8*part +: 8], expected[8*part +: 8]);
          mismatches++;
        end
    end
    return mismatches;
  endfunction

  // STATE QUERIES
  // Owed outside the drain
  function automatic bit busy_after_reset();
    foreach (reads[index])
      if (!reads[index].pre_reset)
        return 1'b1;
    foreach (writes[index])
      if (!writes[index].pre_reset)
        return 1'b1;
    foreach (replies[index])
      if (!replies[index].pre_reset)
        return 1'b1;
    return (m_axi_arvalid && !ar_pre_reset) || (m_axi_awvalid && !aw_pre_reset);
  endfunction

  function automatic int owed_from_reset();
    int count = 0;
    foreach (reads[index])
      count += reads[index].pre_reset;
    foreach (writes[index])
      count += writes[index].pre_reset;
    foreach (replies[index])
      count += replies[index].pre_reset;
    count += int'(early_beats != 0 && early_pre_reset);
    count += int'(ar_waiting && ar_pre_reset) + int'(aw_waiting && aw_pre_reset);
    return count;
  endfunction

  // W beats still owed to the drain
  function automatic int drain_beats_owed();
    int count = 0;
    foreach (writes[index])
      if (writes[index].pre_reset)
        count += writes[index].beats - writes[index].done;
    count += int'(aw_waiting && aw_pre_reset);
    return count;
  endfunction

  function automatic int read_beats_owed();
    int count = 0;
    foreach (reads[index])
      count += reads[index].beats - reads[index].done;
    return count;
  endfunction

  function automatic int write_bursts_open();
    return writes.size();
  endfunction

  // Transfers still owed after the next edge, at least and at most. An offered AR or AW counts either way,
  // since once taken it owes R beats or a B response, and so does a burst whose last W beat may be taken.
  function automatic void owed_after_edge(output int least, output int most);
    int offered = int'(m_axi_arvalid === 1'b1) + int'(m_axi_awvalid === 1'b1);
    most = offered + read_beats_owed() + writes.size() + replies.size();
    least = most - int'(m_axi_rvalid) - int'(m_axi_bvalid);
  endfunction

  function automatic void clear_figures();
    beats_read = 0;
    beats_written = 0;
    beats_drained = 0;
    last_r_cycle = -1;
  endfunction

  function automatic longint due_after(int latency);
    return cycle + latency + $urandom_range(latency_spread, 0);
  endfunction

  function automatic void check_request(request_t request, string channel);
    if (request.id != 1'b0)
      fail($sformatf("%s ID %0d", channel, request.id));
    if (request.size != 3'd4)
      fail($sformatf("%s size %0d", channel, request.size));
    if (request.burst != 2'b01)
      fail($sformatf("%s burst type %0d", channel, request.burst));
    if (request.addr[3:0] != 4'h0)
      fail($sformatf("%s address 0x%08h not beat aligned", channel, request.addr));
    if (request.len > 8'd15)
      fail($sformatf("%s length %0d beats", channel, request.len + 1));
    if (int'(request.addr[7:4]) + int'(request.len) > 15)
      fail($sformatf("%s burst at 0x%08h of %0d beats crosses 256 bytes", channel, request.addr, request.len + 1));
  endfunction

  function automatic bit ready_draw(bit hold, ref int stall);
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (long_stalls && $urandom_range(399, 0) == 0) begin
      stall = $urandom_range(300, 40);
      return 1'b0;
    end
    return !hold && $urandom_range(99, 0) < ready_percent;
  endfunction

  initial begin
    errors = 0;
    clear_figures();
    last_b_cycle = -1;
    link_known = 1'b0;
    link_reset_q = 1'b1;
    link_reset_qq = 1'b1;
    core_reset_q = 1'b0;
    core_reset_qq = 1'b0;
    early_beats = 0;
    early_pre_reset = 1'b0;
    ar_pre_reset = 1'b0;
    aw_pre_reset = 1'b0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    arrival_cycle = -1;
    w_offered_at = -1;
    r_stalled = 0;
    stall_aw = 0;
    stall_w = 0;
    stall_ar = 0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rid = 1'b0;
    m_axi_bid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
    m_axi_bresp = 2'b00;
  end

  // CHANNELS
  always @(posedge clk) begin
    bit ar_taken;
    bit aw_taken;
    bit w_taken;
    bit r_taken;
    bit b_taken;
    bit core_arrival;
    request_t ar_now;
    request_t aw_now;
    write_beat_t w_now;

    ar_now = '{addr: m_axi_araddr, len: m_axi_arlen, size: m_axi_arsize, burst: m_axi_arburst, id: m_axi_arid};
    aw_now = '{addr: m_axi_awaddr, len: m_axi_awlen, size: m_axi_awsize, burst: m_axi_awburst, id: m_axi_awid};
    w_now = '{data: m_axi_wdata, strb: m_axi_wstrb, last: m_axi_wlast};
    ar_taken = m_axi_arvalid && m_axi_arready;
    aw_taken = m_axi_awvalid && m_axi_awready;
    w_taken = m_axi_wvalid && m_axi_wready;
    r_taken = m_axi_rvalid && m_axi_rready;
    b_taken = m_axi_bvalid && m_axi_bready;
    core_arrival = core_reset_q && !core_reset_qq;

    if (!link_rst_n) begin
      // Link reset
      reads.delete();
      writes.delete();
      replies.delete();
      staged.delete();
      staged_strobe.delete();
      early_beats = 0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      link_known = 1'b1;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else if (link_known && link_reset_q) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready)
        fail("AXI4 valid or ready high while the link is in reset");
    end else if (link_known) begin
      if (link_reset_qq && !(m_axi_rready && m_axi_bready))
        fail("R or B not accepted in the first cycle out of the link reset");
      if ($isunknown({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready}))
        fail("unknown AXI4 valid or ready");

      // HELD TRANSFERS
      if (ar_waiting && (!m_axi_arvalid || ar_now != ar_held))
        fail("AR withdrawn or changed before its handshake");
      if (aw_waiting && (!m_axi_awvalid || aw_now != aw_held))
        fail("AW withdrawn or changed before its handshake");
      if (w_waiting && (!m_axi_wvalid || w_now != w_held))
        fail("W withdrawn or changed before its handshake");
      // R may wait for a staging buffer port, never for long
      r_stalled = (m_axi_rvalid && !m_axi_rready) ? r_stalled + 1 : 0;
      if (r_stalled > R_STALL_LIMIT)
        fail($sformatf("R beat not accepted for %0d cycles", r_stalled));
      if (m_axi_bvalid && !m_axi_bready)
        fail("B response not accepted as it came");

      // CORE RESET MARKS
      // Everything owed or offered while the core is in reset is left to the link drain.
      if (core_reset_q) begin
        foreach (reads[index])
          reads[index].pre_reset = 1'b1;
        foreach (writes[index])
          writes[index].pre_reset = 1'b1;
        foreach (replies[index])
          replies[index].pre_reset = 1'b1;
        if (early_beats != 0)
          early_pre_reset = 1'b1;
        if (m_axi_arvalid)
          ar_pre_reset = 1'b1;
        if (m_axi_awvalid)
          aw_pre_reset = 1'b1;
      end

      if (core_arrival)
        arrival_cycle = cycle;
      if (m_axi_wvalid && !w_waiting)
        w_offered_at = cycle;

      // NEW REQUESTS
      // A request first offered at the edge after the reset arrived was decided before it.
      if (m_axi_arvalid && !ar_waiting) begin
        check_request(ar_now, "AR");
        if (!core_arrival) begin
          ar_pre_reset = core_reset_q;
          if (owed_from_reset() != 0)
            fail("AR offered while the link still drains");
        end
      end
      if (m_axi_awvalid && !aw_waiting) begin
        check_request(aw_now, "AW");
        if (!core_arrival) begin
          aw_pre_reset = core_reset_q;
          if (owed_from_reset() != 0)
            fail("AW offered while the link still drains");
        end
      end

      // AR
      if (ar_taken) begin
        reads.push_back('{first: beat_t'(m_axi_araddr[31:4]), beats: int'(m_axi_arlen) + 1, done: 0,
                          pre_reset: ar_pre_reset, due: due_after(read_latency)});
        ar_pre_reset = 1'b0;
      end

      // AW
      if (aw_taken) begin
        burst_t burst;
        burst = '{first: beat_t'(m_axi_awaddr[31:4]), beats: int'(m_axi_awlen) + 1, done: early_beats,
                  pre_reset: aw_pre_reset || (early_beats != 0 && early_pre_reset), due: 0};
        early_beats = 0;
        early_pre_reset = 1'b0;
        aw_pre_reset = 1'b0;
        if (burst.done == burst.beats) begin
          burst.due = due_after(write_latency);
          replies.push_back(burst);
        end else
          writes.push_back(burst);
      end

      // W
      if (w_taken) begin
        beat_t beat;
        int    beats;
        int    done;
        bit    pre_reset;
        bit    known;
        known = 1'b1;
        if (writes.size() != 0) begin
          beat = writes[0].first + beat_t'(writes[0].done);
          beats = writes[0].beats;
          done = ++writes[0].done;
          pre_reset = writes[0].pre_reset;
        end else if (m_axi_awvalid) begin
          beat = beat_t'(m_axi_awaddr[31:4]) + beat_t'(early_beats);
          beats = int'(m_axi_awlen) + 1;
          done = ++early_beats;
          pre_reset = aw_pre_reset;
          early_pre_reset = aw_pre_reset;
          if (done > beats)
            fail("more W beats than the offered AW asks for");
        end else begin
          known = 1'b0;
          fail("W beat with no AW owing it");
        end
        if (known) begin
          if (m_axi_wlast != (done == beats))
            fail($sformatf("WLAST %0b on beat %0d of %0d", m_axi_wlast, done, beats));
          // A beat first offered at the edge after the reset arrived was loaded before the logic saw it
          if (m_axi_wstrb != 16'hFFFF && !(m_axi_wstrb == 16'h0 && pre_reset))
            fail($sformatf("WSTRB 0x%04h on a %s burst", m_axi_wstrb, pre_reset ? "drained" : "DMA_OUT"));
          if (pre_reset && m_axi_wstrb != 16'h0 && w_offered_at > arrival_cycle + 1)
            fail($sformatf("link drain beat with WSTRB 0x%04h", m_axi_wstrb));
          stage(beat, m_axi_wdata, m_axi_wstrb);
          if (m_axi_wstrb == 16'hFFFF && !pre_reset)
            beats_written++;
          if (m_axi_wstrb == 16'h0)
            beats_drained++;
          if (writes.size() != 0 && writes[0].done == writes[0].beats) begin
            burst_t burst;
            burst = writes.pop_front();
            burst.due = due_after(write_latency);
            replies.push_back(burst);
          end
        end
      end

      // R
      if (r_taken) begin
        if (!reads[0].pre_reset) begin
          beats_read++;
          last_r_cycle = cycle;
        end
        reads[0].done++;
        if (reads[0].done == reads[0].beats)
          void'(reads.pop_front());
      end
      if (!m_axi_rvalid || r_taken) begin
        if (reads.size() != 0 && !hold_r && cycle >= reads[0].due && $urandom_range(99, 0) >= read_gap_percent)
        begin
          beat_t beat;
          beat = reads[0].first + beat_t'(reads[0].done);
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= peek(beat);
          m_axi_rresp <= response(beat);
          m_axi_rlast <= reads[0].done + 1 == reads[0].beats;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= {4{$urandom}};
        end
      end

      // B
      if (b_taken) begin
        void'(replies.pop_front());
        last_b_cycle = cycle;
      end
      if (!m_axi_bvalid || b_taken) begin
        if (replies.size() != 0 && !hold_b && cycle >= replies[0].due) begin
          commit(replies[0]);
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= response(replies[0].first);
        end else
          m_axi_bvalid <= 1'b0;
      end

      ar_waiting = m_axi_arvalid && !m_axi_arready;
      aw_waiting = m_axi_awvalid && !m_axi_awready;
      w_waiting = m_axi_wvalid && !m_axi_wready;
      ar_held = ar_now;
      aw_held = aw_now;
      w_held = w_now;

      m_axi_awready <= ready_draw(hold_aw, stall_aw);
      m_axi_wready <= ready_draw(hold_w, stall_w);
      m_axi_arready <= ready_draw(hold_ar, stall_ar);
    end

    link_reset_q <= !link_rst_n;
    link_reset_qq <= link_reset_q;
    core_reset_q <= !rst_n;
    core_reset_qq <= core_reset_q;
  end

endmodule
