// Stand-in for the key unit: the test loads the key, the base and the
// key-valid bit itself and starts the table clear.
module mie_keys (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         commit_request,
  input  logic [255:0] commit_key,
  input  logic [4:0]   commit_base,
  input  logic         enable,
  input  logic         engine_idle,
  output logic         commit_done,
  output logic [255:0] key,
  output logic [4:0]   base,
  output logic         key_valid,
  output logic         clear_start,
  input  logic         clear_busy,
  output logic         commit_busy,
  output logic         sweep_hold
);

  // named as in the key unit, for the bench's commit test
  logic [255:0] shadow_key;

  assign shadow_key = '0;
  assign commit_done = 1'b0;
  assign key = datapath_control::key;
  assign base = datapath_control::base;
  assign key_valid = datapath_control::key_valid && !rst;
  assign clear_start = datapath_control::clear_start;
  assign commit_busy = 1'b0;
  assign sweep_hold = 1'b0;

endmodule
