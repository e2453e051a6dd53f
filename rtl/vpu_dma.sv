// DMA engine: double-buffered staging between L2 and the scratchpad.
module vpu_dma
  import vpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // registered core reset
  input  logic                  link_rst_n,     // registered m_axi_rst_n
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // COMMANDS
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic                  cmd_out,        // 1 for DMA_OUT
  input  logic [ADDR_W-1:0]     cmd_spm,
  input  logic [9:0]            cmd_units,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cmd_l2,         // bits 3:0 are taken as zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]      cmd_tag,
  input  logic                  cmd_respond,
  output logic                  busy,
  output logic                  done,
  output logic [TAG_W-1:0]      done_tag,
  output logic                  done_respond,
  output logic                  done_error,
  output logic                  read_error,     // one cycle per errored R beat
  output logic                  write_error,    // one cycle per errored B response

  // SCRATCHPAD ROWS
  output logic                  wr_req,
  output logic [ADDR_W-1:0]     wr_dst,
  output logic [5:0]            wr_cnt,
  input  logic                  wr_grant,
  input  logic                  wr_fetch,
  output logic [255:0]          wdata,          // staging read data, valid in the cycle after wr_fetch
  output logic                  rd_req,
  output logic [ADDR_W-1:0]     rd_src,
  output logic [5:0]            rd_cnt,
  input  logic                  rd_grant,
  input  logic                  rdata_valid,
  input  logic [255:0]          rdata,

  // AXI4 REQUESTS, TO THE MANAGER
  output logic                  ar_valid,
  input  logic                  ar_ready,
  output logic [31:0]           ar_addr,
  output logic [7:0]            ar_len,
  input  logic                  r_valid,
  output logic                  r_ready,
  input  logic [127:0]          r_data,
  input  logic [1:0]            r_resp,
  input  logic                  r_last,
  output logic                  aw_valid,
  input  logic                  aw_ready,
  output logic [31:0]           aw_addr,
  output logic [7:0]            aw_len,
  output logic                  w_valid,
  input  logic                  w_ready,
  output logic [127:0]          w_data,
  output logic                  w_last,
  input  logic                  b_valid,
  output logic                  b_ready,
  input  logic [1:0]            b_resp
);

  localparam logic [1:0] OKAY = 2'b00;

  logic              busy_q;
  logic              done_q;
  logic              out_q;          // DMA_OUT
  logic              odd_q;          // odd unit count, so the last row holds 16 bytes
  logic [8:0]        last_row_q;
  logic [TAG_W-1:0]  tag_q;
  logic              respond_q;
  logic              error_q;
  logic              accept;
  logic              finished;
  logic              ending;         // a link reset drops bursts of the command at this edge
  logic              ended_q;        // ended, granted scratchpad rows not yet done
  logic              settled;

  logic [8:0]        request_row_q;
  logic              request_done_q;
  logic [7:0]        credit_q;       // DMA_IN: staged rows not yet granted, DMA_OUT: free ring rows
  logic              staged_q;       // a DMA_IN row was written into the ring at the last edge
  logic              read_granted_q;
  logic              read_paced;
  logic [ADDR_W-1:0] spm_q;
  logic              request;
  logic              grant;
  logic [5:0]        row_bytes;

  logic              burst_valid_q;
  logic [27:0]       burst_addr_q;   // L2 address of the burst in 16-byte beats
  logic [9:0]        burst_left_q;   // beats not yet covered by a burst
  logic [3:0]        burst_len_q;
  logic [9:0]        left_less_one;
  logic [3:0]        burst_len;
  logic              burst_raise;
  logic              ar_taken;
  logic              aw_taken;
  logic [8:0]        ring_beats_q;   // DMA_IN: beats of accepted AR bursts not yet fetched

  logic [9:0]        beats_left_q;   // R beats to receive or W beats to send
  logic [3:0]        beat_addr_q;    // L2 address bits 7:4 of that beat
  logic              half_q;         // that beat is the high half of its row
  logic              beat_last;
  logic              r_taken;
  logic              w_taken;
  logic              flush_q;        // last half row waits in the packing register
  logic              in_write;
  logic [127:0]      pack_low_q;
  logic              pack_clk;
  logic [7:0]        rows_staged_q;  // DMA_OUT: rows in the ring not yet read for W beats
  logic              row_valid_q;    // the buffer output holds a row with W beats left
  logic              row_end;
  logic              out_read;
  logic [6:0]        b_owed_q;

  logic [8:0]        spm_row_q;      // ring row of the next wr_fetch or rdata_valid
  logic [6:0]        axi_row_q;      // ring row of the next R row write or W row read
  logic              spm_access;
  logic              spm_buffer;
  logic              axi_buffer;
  logic              axi_conflict;
  logic              axi_step;
  logic [1:0]        spm_hit;
  logic [1:0]        axi_hit;
  logic [1:0]        stage_ce;
  logic [1:0]        stage_we;
  logic [5:0]        stage_addr [2];
  logic [255:0]      stage_wd;
  logic [255:0]      stage_rd   [2];
  logic              read_buffer_q;
  logic [255:0]      stage_out;
  logic              fetch_last;
  logic [1:0]        finish_q;       // last row fetched, then one edge per stage to WR

  // COMMAND
  assign accept = cmd_valid && !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      out_q  <= 1'b0;
    end
    else begin
      busy_q <= accept || (busy_q && !done_q);
      done_q <= (accept && cmd_units == 10'd0) || (busy_q && !done_q && finished);
      if (accept)
        out_q <= cmd_out;
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    if (accept) begin
      odd_q      <= cmd_units[0];
      last_row_q <= cmd_units[9:1] - {8'd0, !cmd_units[0]};
      tag_q      <= cmd_tag;
      respond_q  <= cmd_respond;
    end
  end

  // Error bit and pulses
  always_ff @(posedge clk) begin
    if (accept)
      error_q <= 1'b0;
    else if ((r_taken && r_resp != OKAY) || (b_valid && b_resp != OKAY) || ending)
      error_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error  <= 1'b0;
      write_error <= 1'b0;
    end
    else begin
      read_error  <= (r_taken && r_resp != OKAY) || (ending && !out_q);
      write_error <= (b_valid && b_resp != OKAY) || (ending && out_q);
    end
  end

  assign cmd_ready    = !busy_q;
  assign busy         = busy_q;
  assign done         = done_q;
  assign done_tag     = tag_q;
  assign done_respond = respond_q;
  assign done_error   = error_q;

  // SCRATCHPAD REQUESTS
  assign request   = credit_q != 8'd0 && !request_done_q;
  assign grant     = out_q ? rd_grant : wr_grant;
  assign row_bytes = (odd_q && request_row_q == last_row_q) ? 6'd16 : 6'd32;

  // A staged DMA_IN row asks for its write one edge late. The sequencer's shortest path from request
  // to wr_fetch is two edges, the period of the row writes, which puts every fetch on the next row
  // write in the same buffer and costs a third of the R rate. Three edges put it between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_done_q <= 1'b1;
      credit_q       <= '0;
      staged_q       <= 1'b0;
    end
    else begin
      staged_q <= in_write;
      if (accept) begin
        request_done_q <= cmd_units == 10'd0;
        credit_q       <= cmd_out ? 8'd128 : 8'd0;
      end
      else if (ending) begin
        request_done_q <= 1'b1;
        credit_q       <= '0;
      end
      else begin
        if (grant && request_row_q == last_row_q)
          request_done_q <= 1'b1;
        credit_q <= credit_q + {7'd0, staged_q || out_read} - {7'd0, grant};
      end
    end
  end

  // Row address and count
  always_ff @(posedge clk) begin
    if (accept) begin
      request_row_q <= '0;
      spm_q         <= cmd_spm;
    end
    else if (grant) begin
      request_row_q <= request_row_q + 9'd1;
      spm_q         <= spm_q + ADDR_W'(GROUP_BYTES);
    end
  end

  // Scratchpad reads into the buffer that the W beats are read from go at most every other cycle,
  // which leaves the other cycles to the W side. Without this the first 64 rows of a DMA_OUT arrive
  // one per cycle and hold off every W beat until the fill moves on to the other buffer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_granted_q <= 1'b0;
    else
      read_granted_q <= rd_grant;
  end

  assign read_paced = read_granted_q && request_row_q[6] == axi_buffer;

  assign wr_req = request && !out_q;
  assign wr_dst = spm_q;
  assign wr_cnt = row_bytes;
  assign rd_req = request && out_q && !read_paced;
  assign rd_src = spm_q;
  assign rd_cnt = row_bytes;

  // BURSTS
  // DMA_IN raises a burst only while 16 ring beats are free, whatever its length, to keep the length
  // logic out of the raise condition.
  assign left_less_one = burst_left_q - 10'd1;
  assign burst_len     = (left_less_one[9:4] != 6'd0 || left_less_one[3:0] > ~burst_addr_q[3:0]) ?
                         ~burst_addr_q[3:0] : left_less_one[3:0];
  assign burst_raise   = !burst_valid_q && burst_left_q != 10'd0 && (out_q || ring_beats_q <= 9'd240);
  assign ar_taken      = ar_valid && ar_ready;
  assign aw_taken      = aw_valid && aw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_q <= 1'b0;
      burst_left_q  <= '0;
    end
    else if (accept)
      burst_left_q <= cmd_units;
    else if (ending) begin
      burst_valid_q <= 1'b0;
      burst_left_q  <= '0;
    end
    else if (burst_raise)
      burst_valid_q <= 1'b1;
    else if (ar_taken || aw_taken) begin
      burst_valid_q <= 1'b0;
      burst_left_q  <= burst_left_q - {6'd0, burst_len_q} - 10'd1;
    end
  end

  // Next burst address
  always_ff @(posedge clk) begin
    if (accept)
      burst_addr_q <= cmd_l2[31:4];
    else if (ar_taken || aw_taken)
      burst_addr_q <= burst_addr_q + {24'd0, burst_len_q} + 28'd1;
    if (burst_raise)
      burst_len_q <= burst_len;
  end

  assign ar_valid = burst_valid_q && !out_q;
  assign ar_addr  = {burst_addr_q, 4'd0};
  assign ar_len   = {4'd0, burst_len_q};
  assign aw_valid = burst_valid_q && out_q;
  assign aw_addr  = {burst_addr_q, 4'd0};
  assign aw_len   = {4'd0, burst_len_q};

  // Ring beats of DMA_IN
  always_ff @(posedge clk) begin
    if (!rst_n || ending)
      ring_beats_q <= '0;
    else if (!ended_q)
      ring_beats_q <= ring_beats_q + (ar_taken ? {5'd0, burst_len_q} + 9'd1 : 9'd0)
                    - (wr_fetch ? ((fetch_last && odd_q) ? 9'd1 : 9'd2) : 9'd0);
  end

  // BEATS
  assign beat_last = beat_addr_q == 4'hF || beats_left_q == 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || ending)
      beats_left_q <= '0;
    else if (accept)
      beats_left_q <= cmd_units;
    else if (r_taken || w_taken)
      beats_left_q <= beats_left_q - 10'd1;
  end

  // Reset as well, since w_last reaches m_axi_wlast while the engine is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_addr_q <= '0;
      half_q      <= 1'b0;
    end
    else if (accept) begin
      beat_addr_q <= cmd_l2[7:4];
      half_q      <= 1'b0;
    end
    else if (r_taken || w_taken) begin
      beat_addr_q <= beat_addr_q + 4'd1;
      half_q      <= !half_q;
    end
  end

  // DMA_IN PACKING
  assign r_ready  = !(half_q && axi_conflict);
  assign r_taken  = r_valid && r_ready;
  assign in_write = ((r_valid && half_q) || flush_q) && !axi_conflict;

  // Last half row
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_q <= 1'b0;
    else if (r_taken && !half_q && beats_left_q == 10'd1)
      flush_q <= 1'b1;
    else if (!axi_conflict)
      flush_q <= 1'b0;
  end

  // Low half of the row
  vpu_clock_gate u_pack_cg (
    .clk     (clk),
    .en      ((r_taken && !half_q) || !rst_n),
    .test_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_low_q <= r_data;
  end

  // DMA_OUT BEATS
  // Both beats of a row are taken from the buffer output, which holds until the next read of that
  // buffer. The next row is read at the edge that takes the last beat.
  assign row_end  = half_q || beats_left_q == 10'd1;
  assign w_taken  = row_valid_q && w_ready;
  assign out_read = rows_staged_q != 8'd0 && !axi_conflict && (!row_valid_q || (w_taken && row_end));

  always_ff @(posedge clk) begin
    if (!rst_n || ending || ended_q) begin
      rows_staged_q <= '0;
      row_valid_q   <= 1'b0;
    end
    else begin
      rows_staged_q <= rows_staged_q + {7'd0, rdata_valid} - {7'd0, out_read};
      if (out_read)
        row_valid_q <= 1'b1;
      else if (w_taken && row_end)
        row_valid_q <= 1'b0;
    end
  end

  assign w_valid = row_valid_q;
  assign w_data  = half_q ? stage_out[255:128] : stage_out[127:0];
  assign w_last  = beat_last;
  assign b_ready = 1'b1;

  // B responses
  always_ff @(posedge clk) begin
    if (!rst_n || ending)
      b_owed_q <= '0;
    else
      b_owed_q <= b_owed_q + {6'd0, aw_taken} - {6'd0, b_valid};
  end

  // STAGING RING
  // A scratchpad-side access (wr_fetch, rdata_valid) has a fixed cycle, so it takes the buffer and
  // the AXI side waits a cycle.
  assign spm_access   = wr_fetch || rdata_valid;
  assign spm_buffer   = spm_row_q[6];
  assign axi_buffer   = axi_row_q[6];
  assign axi_conflict = spm_access && spm_buffer == axi_buffer;
  assign axi_step     = in_write || out_read;

  // Ring pointers
  always_ff @(posedge clk) begin
    if (accept) begin
      spm_row_q <= '0;
      axi_row_q <= '0;
    end
    else begin
      if (spm_access)
        spm_row_q <= spm_row_q + 9'd1;
      if (axi_step)
        axi_row_q <= axi_row_q + 7'd1;
    end
  end

  // Buffer ports
  assign spm_hit       = {spm_access && spm_buffer, spm_access && !spm_buffer};
  assign axi_hit       = {axi_step && axi_buffer, axi_step && !axi_buffer};
  assign stage_ce      = (spm_hit | axi_hit) & {2{!scan_mode}};
  assign stage_we      = out_q ? spm_hit : axi_hit;
  assign stage_addr[0] = spm_hit[0] ? spm_row_q[5:0] : axi_row_q[5:0];
  assign stage_addr[1] = spm_hit[1] ? spm_row_q[5:0] : axi_row_q[5:0];

  assign stage_wd = out_q ? rdata : {r_data, pack_low_q};

  vpu_stage_ram u_stage_a (
    .clk     (clk),
    .ce_in   (stage_ce[0]),
    .we_in   (stage_we[0]),
    .addr_in (stage_addr[0]),
    .wd_in   (stage_wd),
    .rd_out  (stage_rd[0])
  );

  vpu_stage_ram u_stage_b (
    .clk     (clk),
    .ce_in   (stage_ce[1]),
    .we_in   (stage_we[1]),
    .addr_in (stage_addr[1]),
    .wd_in   (stage_wd),
    .rd_out  (stage_rd[1])
  );

  // Read data
  always_ff @(posedge clk) begin
    if (wr_fetch)
      read_buffer_q <= spm_buffer;
    else if (out_read)
      read_buffer_q <= axi_buffer;
  end

  assign stage_out = read_buffer_q ? stage_rd[1] : stage_rd[0];
  assign wdata     = stage_out;

  // LINK RESET
  // The manager and L2 forget every burst at the link reset, so a command with beats or a B response
  // still owed ends here. Rows already granted a scratchpad access keep their fixed slots, so the
  // command completes only once those are done.
  assign ending  = busy_q && !link_rst_n && (beats_left_q != burst_left_q || b_owed_q != 7'd0);
  assign settled = request_row_q == spm_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ended_q <= 1'b0;
    else if (ending)
      ended_q <= 1'b1;
    else if (settled)
      ended_q <= 1'b0;
  end

  // COMPLETION
  // DMA_IN completes at the macro write of its last row, three edges after that row's wr_fetch, and
  // done is high in the cycle that ends with that write. An ended DMA_IN starts the same count once its
  // granted rows are fetched.
  assign fetch_last = wr_fetch && spm_row_q == last_row_q;
  assign finished   = finish_q[1] || (out_q && beats_left_q == 10'd0 && b_owed_q == 7'd0 && !ended_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_q <= '0;
    else
      finish_q <= {finish_q[0], fetch_last || (ended_q && settled && !out_q)};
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
      assert (!wr_grant || wr_req);
      assert (!rd_grant || rd_req);
      assert (!wr_fetch || (busy_q && !out_q));
      assert (!rdata_valid || (busy_q && out_q));
      assert (!r_taken || (busy_q && !out_q && !flush_q));
      assert (!r_taken || r_last == beat_last);
      assert (ring_beats_q <= 9'd256);
      assert (credit_q <= 8'd128);
    end
  end

endmodule
