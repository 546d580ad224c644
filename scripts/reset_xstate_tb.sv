`timescale 1ns/1ps

module reset_xstate_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RESET_RING_EDGES = 6;
  localparam int  RUN_CORE_EDGES = 600;
  localparam int  OUTPUTS = 8;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic mc_rd_ready;
  logic mc_wr_valid;
  logic mc_rf_valid;
  logic ee_wr_ready;
  logic ee_wr_done;
  logic ee_rd_valid;
  logic irq_fault;
  logic ring_out_frame;

  bit   checking_core = 1'b0;
  bit   checking_ring = 1'b0;
  int   unknown [OUTPUTS];
  real  first_unknown [OUTPUTS];

  string names [OUTPUTS] = '{"mc_rd_ready", "mc_wr_valid", "mc_rf_valid", "ee_wr_ready",
                             "ee_wr_done", "ee_rd_valid", "irq_fault", "ring_out_frame"};

  mie dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .mc_rd_valid     (1'b0),
    .mc_rd_ready     (mc_rd_ready),
    .mc_rd_addr      ('0),
    .mc_rd_data      ('0),
    .mc_rd_ecc       ('0),
    .mc_rd_tag       ('0),
    .mc_rd_refresh   (1'b0),
    .mc_wr_valid     (mc_wr_valid),
    .mc_wr_ready     (1'b1),
    .mc_wr_addr      (),
    .mc_wr_data      (),
    .mc_wr_ecc       (),
    .mc_rf_valid     (mc_rf_valid),
    .mc_rf_ready     (1'b1),
    .mc_rf_addr      (),
    .mc_rf_tag       (),
    .ee_wr_valid     (1'b0),
    .ee_wr_ready     (ee_wr_ready),
    .ee_wr_addr      ('0),
    .ee_wr_data      ('0),
    .ee_wr_ctr       ('0),
    .ee_wr_epoch     ('0),
    .ee_wr_done      (ee_wr_done),
    .ee_wr_done_addr (),
    .ee_rd_valid     (ee_rd_valid),
    .ee_rd_ready     (1'b1),
    .ee_rd_addr      (),
    .ee_rd_data      (),
    .ee_rd_ctr       (),
    .ee_rd_epoch     (),
    .ee_rd_tag       (),
    .ee_rd_status    (),
    .ring_in_data    ('0),
    .ring_in_frame   (1'b0),
    .ring_out_data   (),
    .ring_out_frame  (ring_out_frame),
    .ring_node_id    (5'd3),
    .irq_fault       (irq_fault),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  // The ring clock starts a third of a period late, so its edges never meet
  // the core's.
  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  function automatic void note(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  // every control output, halfway between the edges of its clock
  always @(negedge clk_core) begin
    if (checking_core) begin
      note(0, mc_rd_ready);
      note(1, mc_wr_valid);
      note(2, mc_rf_valid);
      note(3, ee_wr_ready);
      note(4, ee_wr_done);
      note(5, ee_rd_valid);
      note(6, irq_fault);
    end
  end

  always @(negedge clk_ring) begin
    if (checking_ring) begin
      note(7, ring_out_frame);
    end
  end

  // Both resets are low from the start, with every register unknown. The
  // outputs are watched once each reset has been low for its minimum length.
  initial begin
    int  failed;
    real released;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        checking_core = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        checking_ring = 1'b1;
      end
    join
    repeat (RESET_RING_EDGES - RING_RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = $realtime;
    repeat (RUN_CORE_EDGES) @(posedge clk_core);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $error("xstate: %s unknown at %0d samples from %0.3f ns", names[index], unknown[index],
               first_unknown[index]);
      end else begin
        $display("xstate: %s known throughout", names[index]);
      end
    end
    $display("xstate: resets released at %0.3f ns, run ended at %0.3f ns", released, $realtime);
    if (failed != 0) begin
      $display("XSTATE FAIL %0d outputs", failed);
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
