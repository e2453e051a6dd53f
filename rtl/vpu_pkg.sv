// Shared sizes, command encoding and pipeline bundles of Bluster-VPU.
package vpu_pkg;

  // SIZES
  localparam int MUL_LANES   = 8;    // byte lanes with a multiplier in each slice, 4 or 8
  localparam int SLICES      = 4;
  localparam int LANES       = 8;    // byte lanes per slice
  localparam int GROUP_BYTES = 32;
  localparam int ADDR_W      = 13;   // scratchpad byte address
  localparam int ROW_W       = 7;    // macro row within one bank
  localparam int LEN_W       = 14;
  localparam int QUEUE_DEPTH = 64;
  localparam int RSP_DEPTH   = 16;
  localparam int TAG_W       = 4;    // response buffer entry
  localparam int SCAN_CHAINS = 4;    // per slice; the top's own logic has six

  // LATENCIES
  // Edges from the issue register to the macro write, and the depth of the write slot table.
  localparam int LAT_ALU   = 10;
  localparam int LAT_MUL   = (MUL_LANES == 8) ? 12 : 13;
  localparam int SLOTS     = 16;
  localparam int DMA_AGE   = 16;     // cycles a DMA row waits before it reserves a slot
  localparam int DMA_SLOT_AGED  = 10;

  // OPCODES
  typedef enum logic [4:0] {
    OP_ADD     = 5'h00,
    OP_SUB     = 5'h01,
    OP_MIN     = 5'h02,
    OP_MAX     = 5'h03,
    OP_MINU    = 5'h04,
    OP_MAXU    = 5'h05,
    OP_AND     = 5'h06,
    OP_OR      = 5'h07,
    OP_XOR     = 5'h08,
    OP_SLL     = 5'h09,
    OP_SRL     = 5'h0A,
    OP_SRA     = 5'h0B,
    OP_SEQ     = 5'h0C,
    OP_SLT     = 5'h0D,
    OP_SLTU    = 5'h0E,
    OP_MUL     = 5'h10,
    OP_DOT     = 5'h11,
    OP_DMA_IN  = 5'h18,
    OP_DMA_OUT = 5'h19,
    OP_WAIT    = 5'h1F
  } opcode_t;

  // Element width field
  localparam logic [1:0] W8  = 2'd0;
  localparam logic [1:0] W16 = 2'd1;
  localparam logic [1:0] W32 = 2'd2;

  // COMMAND FIELDS
  localparam int CMD_OP_LSB     = 0;
  localparam int CMD_WIDTH_LSB  = 5;
  localparam int CMD_RESPOND    = 7;
  localparam int CMD_SUM        = 8;
  localparam int CMD_DST_LSB    = 9;
  localparam int CMD_SRCA_LSB   = 22;
  localparam int CMD_SRCB_LSB   = 35;
  localparam int CMD_LEN_LSB    = 48;
  localparam int CMD_DMALEN_LSB = 22;   // 10 bits, in 16-byte units
  localparam int CMD_L2_LSB     = 32;

  // RESPONSE FIELDS
  localparam int RSP_ERROR     = 5;
  localparam int RSP_SEQ_LSB   = 8;

  // SLICE CONTROL BUNDLE
  // Sampled by the slice port registers one edge after issue. Each slice finds its own bank rows and byte
  // selects from the source addresses and its slice_id strap.
  typedef struct packed {
    logic              valid;   // vector group: the lanes act on its operands
    logic [4:0]        op;
    logic [1:0]        width;
    logic              first;   // first group of a DOT: accumulators start from zero
    logic              last;    // last group of a DOT: accumulators go out on res_
    logic              sum;     // DOT: the slice adds its two words
    logic              ren_a;
    logic              ren_b;
    logic [ADDR_W-1:0] src_a;   // group's source A byte address
    logic [ADDR_W-1:0] src_b;
  } ctl_t;

  localparam int CTL_W = $bits(ctl_t);

  // SLICE WRITE BUNDLE
  // Driven by the spine's WO registers and sampled by the macros' write ports.
  typedef struct packed {
    logic [63:0]      data;
    logic [ROW_W-1:0] row0;
    logic [ROW_W-1:0] row1;
    logic [7:0]       mask0;    // per byte, write bank 0
    logic [7:0]       mask1;
  } wr_t;

  localparam int WR_W = $bits(wr_t);

endpackage
