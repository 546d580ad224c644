module mie_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        bypass_clk;
  logic [63:0] bypass_data;
  logic [63:0] array_rdata;

  fakeram_256x64 u_array (
    .rd_out  (array_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce && !test_mode)
  );

  // test-mode bypass
  // The gate is open whenever test_mode is high, shift included, so its test
  // enable is not needed.
  mie_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= wdata;
  end

  assign rdata = test_mode ? bypass_data : array_rdata;

endmodule
