module mie_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] reset_stage;

  // the domain's registers take a change of rst_n at the third edge after it
  always_ff @(posedge clk) begin
    reset_stage[0] <= !rst_n;
    reset_stage[1] <= reset_stage[0];
  end

  assign rst = test_mode ? !rst_n : reset_stage[1];

endmodule
