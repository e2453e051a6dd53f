// Response buffer, allocated and sent in command order and filled in any order.
module vpu_rsp_buf
  import vpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,            // registered core reset

  // ALLOCATION
  output logic              full,
  output logic [TAG_W-1:0]  alloc_tag,
  input  logic              alloc,
  input  logic [4:0]        alloc_op,
  input  logic              alloc_done,       // the command completes at this edge
  input  logic              alloc_error,

  // COMPLETION
  input  logic              vec_fill,
  input  logic [TAG_W-1:0]  vec_tag,
  input  logic              dma_fill,
  input  logic [TAG_W-1:0]  dma_tag,
  input  logic              dma_error,

  // RESPONSE PORT
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [31:0]       rsp_data,
  output logic [4:0]        used              // allocated and not yet taken
);

  // ENTRIES
  logic [4:0]       op     [RSP_DEPTH];
  logic             error  [RSP_DEPTH];
  logic             filled [RSP_DEPTH];
  logic [TAG_W-1:0] head;
  logic [TAG_W-1:0] tail;

  // OUTPUT REGISTER
  logic             out_valid;
  logic [4:0]       out_op;
  logic             out_error;
  logic [7:0]       sent;             // the sequence number of the response in the output register
  logic             waiting;          // an allocated entry is not yet in the output register
  logic             taken;
  logic             load;
  logic [4:0]       used_alloc;
  logic [4:0]       used_next;
  logic             full_next;

  assign rsp_valid = out_valid & rst_n;
  assign taken     = rsp_valid & rsp_ready;
  assign waiting   = used > 5'(out_valid);
  assign load      = filled[head] & waiting & (~out_valid | taken);
  assign alloc_tag = tail;

  always_comb begin
    rsp_data                   = '0;
    rsp_data[CMD_OP_LSB +: 5]  = out_op;
    rsp_data[RSP_ERROR]        = out_error;
    rsp_data[RSP_SEQ_LSB +: 8] = sent;
  end

  // Both outcomes of rsp_ready are ready before it arrives
  assign used_alloc = used + 5'(alloc);
  assign used_next  = taken ? used_alloc - 5'd1 : used_alloc;
  assign full_next  = taken ? used_alloc == 5'(RSP_DEPTH + 1) : used_alloc == 5'(RSP_DEPTH);

  // ENTRY FIELDS
  // The free entry at the tail takes the head command's fields every cycle, so the late dispatch decision only
  // moves the tail. Flags of entries outside the allocated range are ignored.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RSP_DEPTH; i++) begin
      if (!full && tail == TAG_W'(i)) begin
        op[i]     <= alloc_op;
        error[i]  <= alloc_error;
        filled[i] <= alloc_done;
      end else begin
        if (dma_fill && dma_tag == TAG_W'(i)) begin
          error[i] <= dma_error;
        end
        if ((vec_fill && vec_tag == TAG_W'(i)) || (dma_fill && dma_tag == TAG_W'(i))) begin
          filled[i] <= 1'b1;
        end
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      used      <= '0;
      full      <= 1'b0;
      out_valid <= 1'b0;
      out_op    <= '0;
      out_error <= 1'b0;
      sent      <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + 1'b1;
      end
      used <= used_next;
      full <= full_next;

      if (load) begin
        head      <= head + 1'b1;
        out_op    <= op[head];
        out_error <= error[head];
      end
      if (taken) begin
        sent <= sent + 8'd1;
      end
      out_valid <= load | (out_valid & ~taken);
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
      assert (!(alloc && full));
      assert (!(vec_fill && dma_fill && vec_tag == dma_tag));
    end
  end

endmodule
