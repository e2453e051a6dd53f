// Carry-save tree that reduces rows of equal weight to a smaller number of rows.
module vpu_mul_csa #(
  parameter int ROWS  = 3,
  parameter int KEEP  = 2,     // rows left at the output
  parameter int WIDTH = 32     // sums are kept modulo 2^WIDTH
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [KEEP-1:0][WIDTH-1:0] rows_out
);

  // One level of full adders, never fewer rows than KEEP
  localparam int ADDERS = (ROWS / 3 < ROWS - KEEP) ? ROWS / 3 : ROWS - KEEP;
  localparam int NEXT   = ROWS - ADDERS;

  if (ROWS <= KEEP) begin : g_done
    assign rows_out = rows_in;
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] level;

    for (genvar g = 0; g < ADDERS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3*g];
      assign y = rows_in[3*g+1];
      assign z = rows_in[3*g+2];
      assign level[2*g]   = x ^ y ^ z;
      assign level[2*g+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (z[WIDTH-2:0] & (x[WIDTH-2:0] | y[WIDTH-2:0])), 1'b0};
    end

    for (genvar r = 3*ADDERS; r < ROWS; r++) begin : g_pass
      assign level[r-ADDERS] = rows_in[r];
    end

    vpu_mul_csa #(
      .ROWS  (NEXT),
      .KEEP  (KEEP),
      .WIDTH (WIDTH)
    ) u_next (
      .rows_in  (level),
      .rows_out (rows_out)
    );
  end

endmodule
