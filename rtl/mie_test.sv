module mie_test (
  input  logic       clk_core,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_grp
);

  logic [1:0] phase;
  logic       shift;

  // shift phase counter, on the ungated trunk and kept off the chains
  always_ff @(posedge clk_core) begin
    if (!scan_en) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign shift = test_mode && scan_en;

  // group gates
  // Their test enable stays low, because a high one would pass every shift edge
  // to all four groups.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic enable;

    assign enable = shift ? phase == 2'(g) : 1'b1;

    mie_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable),
      .test_enable (1'b0),
      .gated_clk   (clk_grp[g])
    );
  end

endmodule
