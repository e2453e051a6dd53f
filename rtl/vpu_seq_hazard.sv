// Overlap of two 32-byte source windows with the pending vector writes.
module vpu_seq_hazard
  import vpu_pkg::*;
#(
  parameter int ENTRIES = 10
) (
  input  logic [ADDR_W-1:0] src_a,
  input  logic [ADDR_W-1:0] src_b,
  input  logic              entry_valid [ENTRIES],
  input  logic [ADDR_W-1:0] entry_start [ENTRIES],   // destination minus 31
  input  logic [6:0]        entry_end   [ENTRIES],   // start[5:0] + max(count, 1) + 31
  output logic              hazard
);

  // A source at a overlaps a write window [b, b + n) when (a - (b - 31)) mod 8192 < max(n, 1) + 31. The bound
  // is below 64, so the test splits at bit 6 into an equality of the high bits, taking the borrow of the low
  // bits into account, and a compare of the low bits against the stored end.
  function automatic logic overlap(input logic [ADDR_W-1:0] source,
                                   input logic [ADDR_W-7:0] source_high_less,
                                   input logic [ADDR_W-1:0] start,
                                   input logic [6:0]        stop);
    logic borrow;
    logic below_end;
    logic high_match;
    logic low_inside;

    borrow     = source[5:0] < start[5:0];
    below_end  = source[5:0] < stop[5:0];
    high_match = borrow ? source_high_less == start[ADDR_W-1:6] : source[ADDR_W-1:6] == start[ADDR_W-1:6];
    low_inside = borrow ? stop[6] & below_end : stop[6] | below_end;
    return high_match & low_inside;
  endfunction

  logic [ADDR_W-7:0] high_less_a;
  logic [ADDR_W-7:0] high_less_b;
  logic [ENTRIES-1:0] hit;

  assign high_less_a = src_a[ADDR_W-1:6] - (ADDR_W-6)'(1);
  assign high_less_b = src_b[ADDR_W-1:6] - (ADDR_W-6)'(1);

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    assign hit[k] = entry_valid[k] & (overlap(src_a, high_less_a, entry_start[k], entry_end[k]) |
                                      overlap(src_b, high_less_b, entry_start[k], entry_end[k]));
  end

  assign hazard = |hit;

endmodule
