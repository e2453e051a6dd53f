// Two-entry channel FIFO whose readies and valids come from registers.
module vpu_axi_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       full_q;
  logic             write_q;     // entry that takes the next input
  logic             read_q;      // entry offered at the output
  logic             in_ready_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] entry_q [2];
  logic             take;
  logic             give;

  assign take      = in_valid && in_ready_q;
  assign give      = out_valid_q && out_ready;
  assign in_ready  = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = entry_q[read_q];

  // Flags and pointers
  // in_ready_q and out_valid_q repeat what full_q says, so that the AXI4 pins are driven by flops
  // that carry no entry enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q      <= '0;
      write_q     <= 1'b0;
      read_q      <= 1'b0;
      in_ready_q  <= 1'b1;
      out_valid_q <= 1'b0;
    end
    else begin
      if (take) begin
        full_q[write_q] <= 1'b1;
        write_q         <= !write_q;
      end
      if (give) begin
        full_q[read_q] <= 1'b0;
        read_q         <= !read_q;
      end
      if (take && !give) begin
        in_ready_q  <= !out_valid_q;
        out_valid_q <= 1'b1;
      end
      else if (give && !take) begin
        in_ready_q  <= 1'b1;
        out_valid_q <= !in_ready_q;
      end
    end
  end

  // Entries
  // The free entry samples the input in every cycle, so in_valid drives no wide enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write_q == i[0] && !full_q[i])
        entry_q[i] <= in_data;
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
      assert (in_ready_q == !(full_q[0] && full_q[1]));
      assert (out_valid_q == (full_q[0] || full_q[1]));
    end
  end

endmodule
