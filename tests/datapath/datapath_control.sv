package datapath_control;

  logic [255:0] key = '0;
  logic [4:0]   base = '0;
  logic         key_valid = 1'b0;
  logic         clear_start = 1'b0;
  logic         enable = 1'b0;
  logic         irq_enable = 1'b0;
  logic         sweep_request = 1'b0;
  logic [10:0]  sweep_region = '0;
  logic         fault_clear = 1'b0;
  logic         commit_request = 1'b0;
  logic [255:0] commit_key = '0;
  logic [4:0]   commit_base = '0;

endpackage
