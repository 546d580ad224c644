`timescale 1ns / 1ps

module wrappers_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #0.625 clk = !clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", message);
    end
  endtask

  // test unit
  logic [3:0] clk_grp;
  int         group_edges [4];
  int         trunk_edges = 0;
  int         last_group = -1;
  int         order_errors = 0;

  mie_test u_test (
    .clk_core  (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_grp   (clk_grp)
  );

  always @(posedge clk) begin
    trunk_edges++;
  end

  for (genvar g = 0; g < 4; g++) begin : g_count
    always @(posedge clk_grp[g]) begin
      group_edges[g]++;
      if (test_mode && scan_en) begin
        if (g != (last_group + 1) % 4) begin
          order_errors++;
        end
        last_group = g;
      end
    end
  end

  task automatic count_edges(input int cycles, output int trunk, output int groups [4]);
    int start_trunk;
    int start_groups [4];
    start_trunk = trunk_edges;
    start_groups = group_edges;
    repeat (cycles) @(negedge clk);
    trunk = trunk_edges - start_trunk;
    for (int g = 0; g < 4; g++) begin
      groups[g] = group_edges[g] - start_groups[g];
    end
  endtask

  task automatic test_groups();
    int trunk;
    int groups [4];

    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    count_edges(40, trunk, groups);
    for (int g = 0; g < 4; g++) begin
      check(groups[g] == trunk, $sformatf("func: group %0d took %0d of %0d edges", g, groups[g], trunk));
    end

    // capture
    test_mode = 1'b1;
    count_edges(40, trunk, groups);
    for (int g = 0; g < 4; g++) begin
      check(groups[g] == trunk, $sformatf("capture: group %0d took %0d of %0d edges", g, groups[g], trunk));
    end

    // shift, twice, to see the counter restart at group 0
    for (int burst = 0; burst < 2; burst++) begin
      last_group = -1;
      order_errors = 0;
      scan_en = 1'b1;
      count_edges(41, trunk, groups);
      for (int g = 0; g < 4; g++) begin
        check(groups[g] == (g == 0 ? 11 : 10), $sformatf("shift: group %0d took %0d edges", g, groups[g]));
      end
      check(order_errors == 0, "shift: groups out of order or group 0 not first");
      scan_en = 1'b0;
      count_edges(7, trunk, groups);
      check(groups[0] == trunk && groups[3] == trunk, "capture after shift: a group missed an edge");
    end

    // scan_en alone leaves every group running
    test_mode = 1'b0;
    scan_en = 1'b1;
    count_edges(20, trunk, groups);
    for (int g = 0; g < 4; g++) begin
      check(groups[g] == trunk, $sformatf("scan_en without test_mode: group %0d took %0d edges", g, groups[g]));
    end
    scan_en = 1'b0;
  endtask

  // clock gate between two ungated registers
  logic gate_enable = 1'b0;
  logic gated_clk;
  logic [7:0] source_count = 8'd0;
  logic [7:0] gated_copy = 8'd0;
  logic [7:0] returned_copy = 8'd0;
  logic [7:0] expected_copy = 8'd0;

  mie_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk) begin
    source_count <= source_count + 8'd1;
    returned_copy <= gated_copy;
  end

  always @(posedge gated_clk) begin
    gated_copy <= source_count;
  end

  task automatic test_gate();
    logic [7:0] previous_copy;
    gate_enable = 1'b0;
    repeat (3) @(negedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      previous_copy = gated_copy;
      gate_enable = $urandom_range(0, 1);
      if (gate_enable) begin
        expected_copy = source_count;
      end
      @(negedge clk);
      // both registers must take the value from before the common edge
      check(gated_copy == expected_copy, $sformatf("gate: copy %0d, expected %0d", gated_copy, expected_copy));
      check(returned_copy == previous_copy, "gate: the trunk register saw the new copy");
    end
    gate_enable = 1'b0;
  endtask

  // clock mux
  logic slow_clk = 1'b0;
  logic muxed_clk;
  logic mux_select = 1'b0;

  always #5 slow_clk = !slow_clk;

  mie_clock_mux u_mux (
    .clk0    (slow_clk),
    .clk1    (clk),
    .select  (mux_select),
    .clk_out (muxed_clk)
  );

  task automatic test_mux();
    mux_select = 1'b0;
    repeat (10) begin
      @(posedge slow_clk);
      #0.01 check(muxed_clk == 1'b1, "mux: select 0 does not give the rise of clk0");
      @(negedge slow_clk);
      #0.01 check(muxed_clk == 1'b0, "mux: select 0 does not give the fall of clk0");
    end
    mux_select = 1'b1;
    repeat (10) begin
      @(posedge clk);
      #0.01 check(muxed_clk == 1'b1, "mux: select 1 does not give the rise of clk1");
      @(negedge clk);
      #0.01 check(muxed_clk == 1'b0, "mux: select 1 does not give the fall of clk1");
    end
    mux_select = 1'b0;
    @(negedge clk);
  endtask

  // reset synchronizer and level synchronizer
  logic       pin_rst_n = 1'b1;
  logic       domain_rst;
  logic [31:0] domain_count = 32'd0;
  logic       sync_in = 1'b0;
  logic       sync_out;

  mie_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (pin_rst_n),
    .test_mode (test_mode),
    .rst       (domain_rst)
  );

  mie_sync u_sync (
    .clk (clk),
    .rst (domain_rst),
    .d   (sync_in),
    .q   (sync_out)
  );

  always @(posedge clk) begin
    if (domain_rst) begin
      domain_count <= 32'd0;
    end else begin
      domain_count <= domain_count + 32'd1;
    end
  end

  task automatic test_resets();
    int edges;

    test_mode = 1'b0;
    repeat (12) @(negedge clk);

    // fall between edges, third edge clears the count
    #0.2 pin_rst_n = 1'b0;
    edges = 0;
    while (domain_count != 32'd0) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    check(edges == 3, $sformatf("reset took effect at edge %0d after the fall", edges));
    repeat (8) @(negedge clk);

    // rise, the count first moves at the third edge
    #0.2 pin_rst_n = 1'b1;
    edges = 0;
    while (domain_count == 32'd0) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    check(edges == 3, $sformatf("reset ended at edge %0d after the rise", edges));

    // level synchronizer, two edges from input to output
    @(negedge clk);
    sync_in = 1'b1;
    @(posedge clk);
    #0.01 check(sync_out == 1'b0, "sync: output after one edge");
    @(posedge clk);
    #0.01 check(sync_out == 1'b1, "sync: output missing after two edges");
    pin_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.01 check(sync_out == 1'b0, "sync: reset does not clear the stages");
    pin_rst_n = 1'b1;
    sync_in = 1'b0;
    repeat (4) @(negedge clk);

    // test mode takes the pin straight through
    test_mode = 1'b1;
    #0.1 pin_rst_n = 1'b0;
    #0.01 check(domain_rst == 1'b1, "test mode: reset not straight from the pin");
    #0.1 pin_rst_n = 1'b1;
    #0.01 check(domain_rst == 1'b0, "test mode: reset release not straight from the pin");
    test_mode = 1'b0;
  endtask

  // SRAM wrappers against a reference array
  logic         table_ce = 1'b0;
  logic         table_we = 1'b0;
  logic [7:0]   table_addr = 8'd0;
  logic [63:0]  table_wdata = 64'd0;
  logic [63:0]  table_rdata;
  logic         staging_ce = 1'b0;
  logic         staging_we = 1'b0;
  logic [5:0]   staging_addr = 6'd0;
  logic [255:0] staging_wdata = 256'd0;
  logic [255:0] staging_rdata;

  mie_sram_256x64 u_table_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata)
  );

  mie_sram_64x256 u_staging_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (staging_ce),
    .we        (staging_we),
    .addr      (staging_addr),
    .wdata     (staging_wdata),
    .rdata     (staging_rdata)
  );

  function automatic logic [255:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic test_srams();
    logic [63:0]  table_model [256];
    logic [255:0] staging_model [64];
    logic [63:0]  table_expected;
    logic [255:0] staging_expected;
    logic [63:0]  table_before;
    logic [255:0] staging_before;
    logic [63:0]  last_table_wdata;
    logic [255:0] last_staging_wdata;

    test_mode = 1'b0;
    @(negedge clk);

    // fill every word
    for (int address = 0; address < 256; address++) begin
      table_model[address] = random_word();
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = 8'(address);
      table_wdata = table_model[address];
      if (address < 64) begin
        staging_model[address] = random_word();
        staging_ce = 1'b1;
        staging_we = 1'b1;
        staging_addr = 6'(address);
        staging_wdata = staging_model[address];
      end else begin
        staging_ce = 1'b0;
      end
      @(negedge clk);
    end
    table_ce = 1'b0;
    staging_ce = 1'b0;
    @(negedge clk);

    // random reads, writes and idle cycles; read data is judged only in the cycle after a read
    for (int cycle = 0; cycle < 3000; cycle++) begin
      table_ce = $urandom_range(0, 2) != 0;
      table_we = $urandom_range(0, 1);
      table_addr = 8'($urandom());
      table_wdata = random_word();
      staging_ce = $urandom_range(0, 2) != 0;
      staging_we = $urandom_range(0, 1);
      staging_addr = 6'($urandom());
      staging_wdata = random_word();
      table_expected = table_model[table_addr];
      staging_expected = staging_model[staging_addr];
      if (table_ce && table_we) begin
        table_model[table_addr] = table_wdata;
      end
      if (staging_ce && staging_we) begin
        staging_model[staging_addr] = staging_wdata;
      end
      @(negedge clk);
      if (table_ce && !table_we) begin
        check(table_rdata == table_expected, $sformatf("256x64: read of %0d", table_addr));
      end
      if (staging_ce && !staging_we) begin
        check(staging_rdata == staging_expected, $sformatf("64x256: read of %0d", staging_addr));
      end
    end

    // test mode: arrays untouched, read data is the last cycle's write data
    table_before = table_model[8'd17];
    staging_before = staging_model[6'd17];
    test_mode = 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = 8'd17;
      table_wdata = random_word();
      staging_ce = 1'b1;
      staging_we = 1'b1;
      staging_addr = 6'd17;
      staging_wdata = random_word();
      last_table_wdata = table_wdata;
      last_staging_wdata = staging_wdata;
      @(negedge clk);
      check(table_rdata == last_table_wdata, "256x64: test mode does not return the write data");
      check(staging_rdata == last_staging_wdata, "64x256: test mode does not return the write data");
    end
    test_mode = 1'b0;
    table_we = 1'b0;
    staging_we = 1'b0;
    @(negedge clk);
    check(table_rdata == table_before, "256x64: a test-mode write reached the array");
    check(staging_rdata == staging_before, "64x256: a test-mode write reached the array");
    table_ce = 1'b0;
    staging_ce = 1'b0;
  endtask

  initial begin
    void'($urandom(7));
    repeat (5) @(negedge clk);
    test_groups();
    test_gate();
    test_mux();
    test_resets();
    test_srams();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
