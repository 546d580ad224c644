module views_top (
  input clk,
  input rst_n,
  input valid,
  output fault
);
  mie u_mie (
    .clk_core(clk),
    .rst_core_n(rst_n),
    .mc_rd_valid(valid),
    .irq_fault(fault)
  );
endmodule
