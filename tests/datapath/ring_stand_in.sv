// Stand-in for the register ring: the test drives the ring's core-side
// outputs from the control package and reads its inputs through the hierarchy.
module mie_ring (
  input  logic         clk_ring,
  input  logic         rst_ring,
  input  logic         scan_en,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  input  logic [4:0]   ring_node_id,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  output logic         commit_request,
  output logic [255:0] commit_key,
  output logic [4:0]   commit_base,
  output logic         enable,
  output logic         irq_enable,
  output logic         sweep_request,
  output logic [10:0]  sweep_region,
  output logic         fault_clear,
  input  logic         commit_done,
  input  logic         sweep_taken,
  input  logic [7:0]   status,
  input  logic [15:0]  fault_count,
  input  logic [2:0]   fault_kind,
  input  logic [29:0]  fault_addr
);

  assign ring_out_data = ring_in_data;
  assign ring_out_frame = ring_in_frame;
  assign commit_request = datapath_control::commit_request;
  assign commit_key = datapath_control::commit_key;
  assign commit_base = datapath_control::commit_base;
  assign enable = datapath_control::enable;
  assign irq_enable = datapath_control::irq_enable;
  assign sweep_request = datapath_control::sweep_request;
  assign sweep_region = datapath_control::sweep_region;
  assign fault_clear = datapath_control::fault_clear;

endmodule
