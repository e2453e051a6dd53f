`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int LONGEST = 1000;
  localparam int CYCLES = LONGEST + 300;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open, since a scan flop takes only SI while scan_en is high.
  `DUT dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_inverted [CHAINS];

  initial begin
    string file_name;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: no +chains= file");
      $fatal(1);
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: %s is missing", file_name);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, length, inverted) != 3 || chain != k) begin
        $display("scan_shift: %s has no line for chain %0d", file_name, k);
        $fatal(1);
      end
      expected_length[k] = length;
      expected_inverted[k] = inverted;
    end
    $fclose(file);
  end

  // SHIFT
  // Each chain gets its own pseudo-random stream. Inputs change and outputs are sampled at the falling edge.
  logic [CHAINS-1:0] shifted_in  [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];
  logic [31:0]       lfsr [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 + 32'h9e37_79b9 * (k + 1);
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      shifted_out[t] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
      end
      shifted_in[t] = scan_in;
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The length is the delay at which the whole tail of the output stream equals the input stream, or its
  // complement, and it must agree with the chain traced in the netlist.
  task automatic check_chains();
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int found = -1;
      int found_inverted = 0;
      for (int delay = 1; delay <= LONGEST && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit equal = 1'b1;
          for (int t = delay; t < CYCLES && equal; t++) begin
            if (shifted_out[t][k] !== (shifted_in[t - delay][k] ^ polarity[0])) begin
              equal = 1'b0;
            end
          end
          if (equal) begin
            found = delay;
            found_inverted = polarity;
          end
        end
      end
      if (found < 0) begin
        int unknown = 0;
        for (int t = LONGEST; t < CYCLES; t++) begin
          unknown += $isunknown(shifted_out[t][k]);
        end
        $display("FAIL chain %0d: the pattern does not come out of scan_out[%0d], unknown in %0d of the last %0d cycles",
                 k, k, unknown, CYCLES - LONGEST);
        failures++;
      end else if (found != expected_length[k] || found_inverted != expected_inverted[k]) begin
        $display("FAIL chain %0d: shifts through %0d flops (inverted %0d), netlist has %0d (inverted %0d)",
                 k, found, found_inverted, expected_length[k], expected_inverted[k]);
        failures++;
      end else begin
        $display("chain %2d  %4d flops  %s  pattern intact", k, found, found_inverted ? "inverted" : "same polarity");
      end
    end
    if (failures > 0) begin
      $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: all %0d chains shift", CHAINS);
  endtask

endmodule
