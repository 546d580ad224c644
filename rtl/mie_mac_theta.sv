module mie_mac_theta (
  input  logic [1599:0] state_in,
  output logic [1599:0] state_out
);

  logic [63:0] parity [5];
  logic [63:0] effect [5];

  // column parities
  for (genvar x = 0; x < 5; x++) begin : g_column
    logic [63:0] rows_01;
    logic [63:0] rows_23;
    assign rows_01 = state_in[64*x +: 64] ^ state_in[64*(x+5) +: 64];
    assign rows_23 = state_in[64*(x+10) +: 64] ^ state_in[64*(x+15) +: 64];
    assign parity[x] = (rows_01 ^ rows_23) ^ state_in[64*(x+20) +: 64];
  end

  for (genvar x = 0; x < 5; x++) begin : g_effect
    assign effect[x] = parity[(x+4)%5] ^ {parity[(x+1)%5][62:0], parity[(x+1)%5][63]};
  end

  for (genvar i = 0; i < 25; i++) begin : g_lane
    assign state_out[64*i +: 64] = state_in[64*i +: 64] ^ effect[i%5];
  end

endmodule
