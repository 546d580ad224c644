// These replace the kit's models of the three cells that the RTL
// instantiates, because the kit's models take their inputs through
// timing-check wires, which Verilator leaves undriven.
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
