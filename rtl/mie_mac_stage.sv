module mie_mac_stage #(
  parameter int ROUNDS_PER_PASS = 3,
  parameter int FIRST_STEP = 0,
  parameter int PASS_WIDTH = 2
) (
  input  logic [PASS_WIDTH-1:0] pass,
  input  logic [1599:0]         state_in,
  output logic [1599:0]         state_out
);

  localparam int PASSES = 12 / ROUNDS_PER_PASS;

  // iota constants of rounds 12 to 23
  localparam logic [63:0] ROUND_CONSTANT [12] = '{
    64'h0000_0000_8000_808B,
    64'h8000_0000_0000_008B,
    64'h8000_0000_0000_8089,
    64'h8000_0000_0000_8003,
    64'h8000_0000_0000_8002,
    64'h8000_0000_0000_0080,
    64'h0000_0000_0000_800A,
    64'h8000_0000_8000_000A,
    64'h8000_0000_8000_8081,
    64'h8000_0000_0000_8080,
    64'h0000_0000_8000_0001,
    64'h8000_0000_8000_8008
  };

  logic [1599:0] step [ROUNDS_PER_PASS+1];

  assign step[0] = state_in;

  // Steps alternate between theta and the rest of a round (rho, pi, chi and iota).
  // At three rounds a pass, stage 1 therefore ends after the theta of the middle round.
  for (genvar k = 0; k < ROUNDS_PER_PASS; k++) begin : g_step
    localparam int STEP = FIRST_STEP + k;

    if (STEP % 2 == 0) begin : g_theta
      mie_mac_theta u_theta (
        .state_in  (step[k]),
        .state_out (step[k+1])
      );
    end else begin : g_chi
      localparam int ROUND_IN_PASS = STEP / 2;

      logic [6:0] iota;

      // round constant by pass count
      always_comb begin
        iota = '0;
        for (int p = 0; p < PASSES; p++) begin
          if (pass == PASS_WIDTH'(p)) begin
            for (int m = 0; m < 7; m++) begin
              iota[m] = ROUND_CONSTANT[ROUNDS_PER_PASS*p + ROUND_IN_PASS][(1 << m) - 1];
            end
          end
        end
      end

      mie_mac_chi u_chi (
        .state_in  (step[k]),
        .iota      (iota),
        .state_out (step[k+1])
      );
    end
  end

  assign state_out = step[ROUNDS_PER_PASS];

endmodule
