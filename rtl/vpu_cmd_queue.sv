// Command port register and 64-entry command queue with bypass.
module vpu_cmd_queue
  import vpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,          // registered core reset
  input  logic          scan_mode,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  output logic          q_valid,
  output logic [63:0]   q_data,
  input  logic          q_pop,

  output logic [6:0]    stat_level      // commands held, port register included
);

  // Every command is held in exactly one place, oldest first: head, second, the macro read in flight, the
  // macro rows, then the port register. The port register empties at every edge, so it needs no enable.
  logic        cp_valid;
  logic [63:0] cp_data;
  logic        head_valid;
  logic [63:0] head_data;
  logic        second_valid;
  logic [63:0] second_data;
  logic        fetch_valid;     // ram_data holds the next command
  logic [63:0] ram_data;
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [6:0]  level;
  logic        not_full;

  logic        push;
  logic        ram_empty;
  logic        cp_to_skid;
  logic        cp_to_ram;
  logic        head_valid_next;
  logic        second_valid_next;
  logic        read;
  logic [6:0]  level_push;
  logic [6:0]  level_next;
  logic        not_full_next;

  // PORT
  assign cmd_ready  = not_full & rst_n;
  assign push       = cmd_valid & cmd_ready;
  assign q_valid    = head_valid | cp_valid;
  assign q_data     = head_valid ? head_data : cp_data;
  assign stat_level = level;

  always_ff @(posedge clk) begin
    cp_data <= cmd_data;
  end

  // SKID PLACEMENT
  // With the head taken, the port register is always second. The macro is read whenever it holds a command,
  // and the read counts only if the skid can take it at the next edge.
  assign ram_empty  = write_ptr == read_ptr;
  assign cp_to_skid = cp_valid & ram_empty;

  always_comb begin
    if (q_pop) begin
      head_valid_next   = head_valid & (second_valid | fetch_valid | cp_to_skid);
      second_valid_next = head_valid & (second_valid | fetch_valid) & cp_to_skid;
      cp_to_ram         = cp_valid & head_valid & ~ram_empty;
    end else begin
      head_valid_next   = head_valid | cp_valid;
      second_valid_next = second_valid | fetch_valid | (head_valid & cp_to_skid);
      cp_to_ram         = cp_valid & head_valid & (second_valid | fetch_valid | ~ram_empty);
    end
  end

  assign read = ~ram_empty & ~(head_valid_next & second_valid_next);

  always_ff @(posedge clk) begin
    if (q_pop) begin
      if (second_valid) begin
        head_data <= second_data;
      end else if (fetch_valid) begin
        head_data <= ram_data;
      end else begin
        head_data <= cp_data;
      end
      second_data <= cp_data;
    end else begin
      if (!head_valid) begin
        head_data <= cp_data;
      end
      if (!second_valid) begin
        second_data <= fetch_valid ? ram_data : cp_data;
      end
    end
  end

  // QUEUE MEMORY
  // The port register is written to the free row at write_ptr whenever it holds a command, and the pointer
  // moves only if the command stays there. The macro enables so never wait for the pop decision. Both
  // enables are held low while shifting.
  vpu_cmdq_ram u_ram (
    .clk   (clk),
    .ren   (~ram_empty & ~scan_mode),
    .raddr (read_ptr),
    .rdata (ram_data),
    .wen   (cp_valid & ~scan_mode),
    .waddr (write_ptr),
    .wdata (cp_data)
  );

  // LEVEL
  // The pop decision arrives late, so both outcomes are ready before it.
  assign level_push    = level + 7'(push);
  assign level_next    = q_pop ? level_push - 7'd1 : level_push;
  assign not_full_next = q_pop ? level_push <= 7'(QUEUE_DEPTH) : level_push < 7'(QUEUE_DEPTH);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_valid     <= 1'b0;
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      fetch_valid  <= 1'b0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      level        <= '0;
      not_full     <= 1'b1;
    end else begin
      cp_valid     <= push;
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      fetch_valid  <= read;
      write_ptr    <= write_ptr + 6'(cp_to_ram);
      read_ptr     <= read_ptr + 6'(read);
      level        <= level_next;
      not_full     <= not_full_next;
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
      assert (!q_pop || q_valid);
      assert (head_valid || !(second_valid || fetch_valid || !ram_empty));
      assert (!(second_valid && fetch_valid));
      assert (second_valid || fetch_valid || ram_empty);
    end
  end

endmodule
