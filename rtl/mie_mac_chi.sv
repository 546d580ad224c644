module mie_mac_chi (
  input  logic [1599:0] state_in,
  input  logic [6:0]    iota,
  output logic [1599:0] state_out
);

  localparam int RHO [25] = '{
     0,  1, 62, 28, 27,
    36, 44,  6, 55, 20,
     3, 10, 43, 25, 39,
    41, 45, 15, 21,  8,
    18,  2, 61, 56, 14
  };

  function automatic logic [63:0] rotate(input logic [63:0] lane, input int amount);
    return (lane << amount) | (lane >> ((64 - amount) % 64));
  endfunction

  logic [63:0] moved [25];
  logic [63:0] mixed [25];
  logic [63:0] constant;

  // rho and pi
  for (genvar x = 0; x < 5; x++) begin : g_pi_x
    for (genvar y = 0; y < 5; y++) begin : g_pi_y
      assign moved[y + 5*((2*x + 3*y) % 5)] = rotate(state_in[64*(x + 5*y) +: 64], RHO[x + 5*y]);
    end
  end

  // chi
  for (genvar x = 0; x < 5; x++) begin : g_chi_x
    for (genvar y = 0; y < 5; y++) begin : g_chi_y
      assign mixed[x + 5*y] = moved[x + 5*y] ^ (~moved[(x+1)%5 + 5*y] & moved[(x+2)%5 + 5*y]);
    end
  end

  // iota
  always_comb begin
    constant = '0;
    for (int m = 0; m < 7; m++) begin
      constant[(1 << m) - 1] = iota[m];
    end
  end

  assign state_out[63:0] = mixed[0] ^ constant;
  for (genvar i = 1; i < 25; i++) begin : g_lane
    assign state_out[64*i +: 64] = mixed[i];
  end

endmodule
