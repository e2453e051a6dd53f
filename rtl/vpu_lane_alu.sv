// Sub-word ALU of the eight byte lanes, with 8, 16 or 32-bit elements.
module vpu_lane_alu
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        next_valid,    // ALU group entering the operand registers
  input  logic [3:0]  next_op,       // low bits of its opcode
  input  logic [1:0]  next_width,
  input  logic [63:0] a,             // operand registers
  input  logic [63:0] b,
  output logic [63:0] result         // zero when no ALU group is in the operand registers
);

  // DECODE
  // The operation is decoded one cycle early and registered beside the operands, so that the adder and the
  // result selects start from flops.
  typedef struct packed {
    logic       w8;
    logic       w16;
    logic       w32;
    logic       subtract;
    logic [7:0] flip;                // sign bits inverted for a signed compare
    logic       arithmetic;
    logic       use_sum;
    logic       use_pick;            // MIN, MAX, MINU, MAXU
    logic       pick_larger;
    logic       use_and;
    logic       use_or;
    logic       use_xor;
    logic       use_left;
    logic       use_right;
    logic       use_equal;
    logic       use_less;            // SLT, SLTU
  } decode_t;

  logic [4:0] code;
  logic       next_signed;
  logic [7:0] next_top;              // bytes that end an element
  decode_t    next_decode;
  decode_t    decode;

  assign code        = {1'b0, next_op};
  assign next_signed = code == OP_MIN || code == OP_MAX || code == OP_SLT;

  for (genvar n = 0; n < 8; n++) begin : g_top
    if (n % 4 == 3) begin : g_word
      assign next_top[n] = 1'b1;
    end else if (n % 2 == 1) begin : g_half
      assign next_top[n] = next_width[1] == 1'b0;
    end else begin : g_byte
      assign next_top[n] = next_width == W8;
    end
  end

  assign next_decode.w8          = next_width == W8;
  assign next_decode.w16         = next_width == W16;
  assign next_decode.w32         = next_width[1];
  assign next_decode.subtract    = code == OP_SUB || code == OP_MIN || code == OP_MAX || code == OP_MINU
                                || code == OP_MAXU || code == OP_SLT || code == OP_SLTU;
  assign next_decode.flip        = {8{next_signed}} & next_top;
  assign next_decode.arithmetic  = code == OP_SRA;
  assign next_decode.use_sum     = next_valid & (code == OP_ADD || code == OP_SUB);
  assign next_decode.use_pick    = next_valid & (code == OP_MIN || code == OP_MAX || code == OP_MINU
                                                || code == OP_MAXU);
  assign next_decode.pick_larger = code == OP_MAX || code == OP_MAXU;
  assign next_decode.use_and     = next_valid & (code == OP_AND);
  assign next_decode.use_or      = next_valid & (code == OP_OR);
  assign next_decode.use_xor     = next_valid & (code == OP_XOR);
  assign next_decode.use_left    = next_valid & (code == OP_SLL);
  assign next_decode.use_right   = next_valid & (code == OP_SRL || code == OP_SRA);
  assign next_decode.use_equal   = next_valid & (code == OP_SEQ);
  assign next_decode.use_less    = next_valid & (code == OP_SLT || code == OP_SLTU);

  always_ff @(posedge clk) begin
    decode <= next_decode;
  end

  // ELEMENT BOUNDARIES
  // Bytes 1 to 3 of a word that begin an element. Byte 0 always does, because no element crosses a word.
  logic [3:1] boundary;

  assign boundary[1] = decode.w8;
  assign boundary[2] = ~decode.w32;
  assign boundary[3] = decode.w8;

  // ADDER
  // One adder per word, with a spacer bit between bytes. Inside an element the spacer passes the carry on. At
  // an element boundary it stops the carry, or for a subtraction makes the carry-in of the next element, and
  // its sum bit is the carry out of the byte below. With the sign bits inverted, a signed compare becomes an
  // unsigned one, so every compare reads the carry out of the element.
  logic [63:0] sum;
  logic [7:0]  carry;            // carry out of each byte, valid at the top byte of an element

  for (genvar k = 0; k < 2; k++) begin : g_adder
    logic [31:0] flip_bits;
    logic [31:0] x;
    logic [31:0] y;
    logic [34:0] spread_x;
    logic [34:0] spread_y;
    logic [34:0] spread_sum;
    logic        carry_top;

    for (genvar n = 0; n < 4; n++) begin : g_flip
      assign flip_bits[8*n +: 8] = {decode.flip[4*k+n], 7'd0};
    end

    assign x = a[32*k +: 32] ^ flip_bits;
    assign y = b[32*k +: 32] ^ flip_bits ^ {32{decode.subtract}};

    assign spread_x = {x[31:24], ~boundary[3] | decode.subtract,
                       x[23:16], ~boundary[2] | decode.subtract,
                       x[15:8],  ~boundary[1] | decode.subtract,
                       x[7:0]};
    assign spread_y = {y[31:24], boundary[3] & decode.subtract,
                       y[23:16], boundary[2] & decode.subtract,
                       y[15:8],  boundary[1] & decode.subtract,
                       y[7:0]};

    assign {carry_top, spread_sum} = {1'b0, spread_x} + {1'b0, spread_y} + {35'd0, decode.subtract};

    assign sum[32*k +: 32] = {spread_sum[34:27], spread_sum[25:18], spread_sum[16:9], spread_sum[7:0]};
    assign carry[4*k +: 4] = {carry_top, spread_sum[26], spread_sum[17], spread_sum[8]};
  end

  // ELEMENT FLAGS
  // Flags come from the top byte of each element and are spread over all of its bytes.
  logic [63:0]     less_mask;
  logic [63:0]     equal_mask;
  logic [63:0]     pick_mask;         // take b
  logic [7:0]      equal;
  logic [7:0]      sign;
  logic [7:0][4:0] amount;

  for (genvar n = 0; n < 8; n++) begin : g_equal
    assign equal[n] = a[8*n +: 8] == b[8*n +: 8];
  end

  for (genvar n = 0; n < 8; n++) begin : g_flags
    localparam int HALF = n & ~1;
    localparam int WORD = n & ~3;
    logic element_less;
    logic element_equal;

    assign element_less  = ~((decode.w8 & carry[n]) | (decode.w16 & carry[n|1]) | (decode.w32 & carry[n|3]));
    assign element_equal = (decode.w8 & equal[n]) | (decode.w16 & (&equal[HALF +: 2]))
                         | (decode.w32 & (&equal[WORD +: 4]));

    assign less_mask[8*n +: 8]  = {8{element_less}};
    assign equal_mask[8*n +: 8] = {8{element_equal}};
    assign pick_mask[8*n +: 8]  = {8{element_less == decode.pick_larger}};

    assign sign[n]   = (decode.w8 & a[8*n+7]) | (decode.w16 & a[8*(n|1)+7]) | (decode.w32 & a[8*(n|3)+7]);
    assign amount[n] = ({5{decode.w8}} & {2'b00, b[8*n +: 3]})
                     | ({5{decode.w16}} & {1'b0, b[8*HALF +: 4]})
                     | ({5{decode.w32}} & b[8*WORD +: 5]);
  end

  // SHIFTERS
  // Five stages of 1, 2, 4, 8 and 16 bits. A bit whose source lies outside its element takes the fill.
  logic [5:0][63:0] right;
  logic [5:0][63:0] left;

  assign right[0] = a;
  assign left[0]  = a;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int K = 1 << s;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam bit RIGHT8  = (i % 8) + K < 8;
      localparam bit RIGHT16 = (i % 16) + K < 16;
      localparam bit RIGHT32 = (i % 32) + K < 32;
      localparam bit LEFT8   = (i % 8) >= K;
      localparam bit LEFT16  = (i % 16) >= K;
      localparam bit LEFT32  = (i % 32) >= K;
      logic right_source;
      logic left_source;

      if (RIGHT32) begin : g_right
        logic right_inside;
        assign right_inside = (decode.w8 & RIGHT8) | (decode.w16 & RIGHT16) | decode.w32;
        assign right_source = right_inside ? right[s][i+K] : decode.arithmetic & sign[i/8];
      end else begin : g_right_fill
        assign right_source = decode.arithmetic & sign[i/8];
      end

      if (LEFT32) begin : g_left
        logic left_inside;
        assign left_inside = (decode.w8 & LEFT8) | (decode.w16 & LEFT16) | decode.w32;
        assign left_source = left_inside & left[s][i-K];
      end else begin : g_left_fill
        assign left_source = 1'b0;
      end

      assign right[s+1][i] = amount[i/8][s] ? right_source : right[s][i];
      assign left[s+1][i]  = amount[i/8][s] ? left_source : left[s][i];
    end
  end

  // RESULT
  assign result = ({64{decode.use_sum}} & sum)
                | ({64{decode.use_pick}} & ((a & ~pick_mask) | (b & pick_mask)))
                | ({64{decode.use_and}} & (a & b))
                | ({64{decode.use_or}} & (a | b))
                | ({64{decode.use_xor}} & (a ^ b))
                | ({64{decode.use_left}} & left[5])
                | ({64{decode.use_right}} & right[5])
                | ({64{decode.use_equal}} & equal_mask)
                | ({64{decode.use_less}} & less_mask);

endmodule
