// Byte rotator for one 32-byte group.
module vpu_rotator (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated    // byte j is data byte (j + amount) mod 32
);

  logic [255:0] level [6];

  assign level[0] = data;

  // One mux row per amount bit
  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    localparam int SHIFT = 8 << stage;

    assign level[stage + 1] = amount[stage] ? {level[stage][SHIFT-1:0], level[stage][255:SHIFT]} : level[stage];
  end

  assign rotated = level[5];

endmodule
