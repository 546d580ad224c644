`timescale 1ns/1ps

package scan_shift_pkg;
  bit  shifting = 1'b0;
  int  next_edge = 0;
endpackage

// bound into every scan flop
module scan_slot_monitor (
  input logic clk
);
  import scan_shift_pkg::*;

  int unsigned edges = 0;
  bit [3:0]    slots = '0;

  always @(posedge clk) begin
    if (shifting) begin
      edges <= edges + 1;
      slots[next_edge % 4] <= 1'b1;
    end
  end

  final begin
    $display("slot %m %0d %0d", slots, edges);
  end
endmodule

module scan_shift_tb;
  import scan_shift_pkg::*;

  localparam real CORE_PERIOD = 1.25;

  logic        clk_core = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [3:0]  chain_group [16];
  int          shifts;
  bit          pattern [16][];
  logic        result [16][];
  int          group_edges [4];

  mie dut (
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .clk_ring        (1'b0),
    .rst_ring_n      (1'b1),
    .mc_rd_valid     (1'b0),
    .mc_rd_ready     (),
    .mc_rd_addr      ('0),
    .mc_rd_data      ('0),
    .mc_rd_ecc       ('0),
    .mc_rd_tag       ('0),
    .mc_rd_refresh   (1'b0),
    .mc_wr_valid     (),
    .mc_wr_ready     (1'b0),
    .mc_wr_addr      (),
    .mc_wr_data      (),
    .mc_wr_ecc       (),
    .mc_rf_valid     (),
    .mc_rf_ready     (1'b0),
    .mc_rf_addr      (),
    .mc_rf_tag       (),
    .ee_wr_valid     (1'b0),
    .ee_wr_ready     (),
    .ee_wr_addr      ('0),
    .ee_wr_data      ('0),
    .ee_wr_ctr       ('0),
    .ee_wr_epoch     ('0),
    .ee_wr_done      (),
    .ee_wr_done_addr (),
    .ee_rd_valid     (),
    .ee_rd_ready     (1'b0),
    .ee_rd_addr      (),
    .ee_rd_data      (),
    .ee_rd_ctr       (),
    .ee_rd_epoch     (),
    .ee_rd_tag       (),
    .ee_rd_status    (),
    .ring_in_data    ('0),
    .ring_in_frame   (1'b0),
    .ring_out_data   (),
    .ring_out_frame  (),
    .ring_node_id    ('0),
    .irq_fault       (),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  // A group's chains take new input and are sampled on the falling edge after
  // its own rising edge, so each value is held for a whole 5 ns group period.
  initial begin
    string groups_file;
    int    edge_index;

    if (!$value$plusargs("groups=%s", groups_file) || !$value$plusargs("shifts=%d", shifts)) begin
      $fatal(1, "scan shift bench needs +groups= and +shifts=");
    end
    $readmemh(groups_file, chain_group);
    for (int chain = 0; chain < 16; chain++) begin
      pattern[chain] = new[shifts + 1];
      result[chain] = new[shifts];
      foreach (pattern[chain][k]) begin
        pattern[chain][k] = 1'($urandom());
      end
    end

    // a few capture edges, then shift from a falling edge
    repeat (4) @(negedge clk_core);
    for (int chain = 0; chain < 16; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    scan_en = 1'b1;
    next_edge = 0;
    shifting = 1'b1;

    for (edge_index = 0; edge_index < 4 * shifts; edge_index++) begin
      int group;
      int shift;

      @(posedge clk_core);
      @(negedge clk_core);
      group = edge_index % 4;
      shift = edge_index / 4;
      group_edges[group]++;
      for (int chain = 0; chain < 16; chain++) begin
        if (chain_group[chain] == 4'(group)) begin
          result[chain][shift] = scan_out[chain];
          scan_in[chain] = pattern[chain][shift + 1];
        end
      end
      next_edge = edge_index + 1;
    end
    shifting = 1'b0;

    for (int chain = 0; chain < 16; chain++) begin
      string bits_in;
      string bits_out;
      bits_in = "";
      bits_out = "";
      for (int k = 0; k < shifts; k++) begin
        bits_in = {bits_in, pattern[chain][k] ? "1" : "0"};
        bits_out = {bits_out, result[chain][k] === 1'b1 ? "1" : result[chain][k] === 1'b0 ? "0" : "x"};
      end
      $display("shift_in %0d %s", chain, bits_in);
      $display("shift_out %0d %s", chain, bits_out);
    end
    for (int group = 0; group < 4; group++) begin
      $display("group_edges %0d %0d", group, group_edges[group]);
    end
    $display("scan_shift_done");
    $finish;
  end
endmodule
