module mie_mac_tb #(
  parameter int ROUNDS_PER_PASS = 3
);

  localparam int META_WIDTH = 8;
  localparam int PASSES = 12 / ROUNDS_PER_PASS;
  localparam int LATENCY = 2 * (12 / ROUNDS_PER_PASS);
  localparam int PHASE_PERIOD = 2 * PASSES;
  localparam int VECTORS = 512;
  localparam int FULL_RATE_LINES = 128;
  localparam int OFFSET_LINES = 16;
  localparam int RESET_LINES = 4;
  localparam int TIMEOUT_CYCLES = 100000;

  logic                  clk = 1'b0;
  logic                  rst;
  logic                  absorb_valid;
  logic [1087:0]         absorb_block;
  logic [META_WIDTH-1:0] absorb_meta;
  logic                  tag_valid;
  logic [55:0]           tag;
  logic [META_WIDTH-1:0] tag_meta;

  logic [1087:0]         blocks [VECTORS];
  logic [55:0]           tags [VECTORS];
  logic [META_WIDTH-1:0] metas [VECTORS];
  int                    absorb_cycle [VECTORS];
  bit                    dropped [VECTORS];

  int cycle = 0;
  int issued = 0;
  int checked = 0;
  int dropped_count = 0;
  int errors = 0;
  int last_absorb [2];
  bit overwrite_test;
  string vectors;

  always #5 clk = ~clk;

  mie_mac #(
    .ROUNDS_PER_PASS (ROUNDS_PER_PASS),
    .META_WIDTH      (META_WIDTH)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .absorb_valid (absorb_valid),
    .absorb_block (absorb_block),
    .absorb_meta  (absorb_meta),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .tag_meta     (tag_meta)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // driver, which sets the inputs for edge number cycle at the falling edge before it
  function automatic bit phase_free(input int edge_index);
    return edge_index - last_absorb[edge_index % 2] >= PHASE_PERIOD;
  endfunction

  task automatic next_edge();
    @(negedge clk);
    rst = 1'b0;
    absorb_valid = 1'b0;
    absorb_block = 'x;
    absorb_meta = 'x;
  endtask

  task automatic absorb(input int line);
    metas[line] = META_WIDTH'($urandom);
    absorb_cycle[line] = cycle;
    last_absorb[cycle % 2] = cycle;
    absorb_valid = 1'b1;
    absorb_block = blocks[line];
    absorb_meta = metas[line];
    issued = issued + 1;
  endtask

  task automatic drain();
    next_edge();
    while (!phase_free(cycle) || !phase_free(cycle + 1)) begin
      next_edge();
    end
  endtask

  // Both phases run back to back, the second starting offset cycles after the first.
  task automatic burst(input int lines, input int offset);
    int first;
    int done;
    drain();
    first = cycle;
    absorb(issued);
    while (cycle < first + offset) begin
      next_edge();
    end
    absorb(issued);
    done = 2;
    while (done < lines && issued < VECTORS) begin
      next_edge();
      if (phase_free(cycle)) begin
        absorb(issued);
        done = done + 1;
      end
    end
    if (absorb_cycle[issued - 1] - first != (done / 2 - 1) * PHASE_PERIOD + offset) begin
      $display("MAC error: burst of %0d lines at offset %0d spans %0d cycles",
               done, offset, absorb_cycle[issued - 1] - first);
      errors = errors + 1;
    end
  endtask

  task automatic random_traffic(input int lines);
    int done;
    done = 0;
    while (done < lines && issued < VECTORS) begin
      next_edge();
      if (phase_free(cycle) && $urandom_range(1, 0) == 1) begin
        absorb(issued);
        done = done + 1;
      end
    end
  endtask

  // A one-cycle reset some cycles after a full-rate burst drops every line still in flight.
  task automatic reset_in_traffic(input int lines, input int delay);
    burst(lines, 1);
    repeat (delay + 1) begin
      next_edge();
    end
    rst = 1'b1;
    for (int line = checked; line < issued; line++) begin
      if (absorb_cycle[line] + LATENCY > cycle) begin
        dropped[line] = 1'b1;
        dropped_count = dropped_count + 1;
      end
    end
    next_edge();
    last_absorb[0] = -PHASE_PERIOD;
    last_absorb[1] = -PHASE_PERIOD;
    absorb(issued);
  endtask

  task automatic overwrite();
    next_edge();
    absorb(issued);
    next_edge();
    next_edge();
    absorb(issued);
  endtask

  task automatic load(input string name);
    int file;
    file = $fopen({vectors, "/", name}, "r");
    if (file == 0) begin
      $display("MAC FAIL: cannot read %s/%s", vectors, name);
      $fatal(1);
    end
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/mac";
    end
    load("mac_blocks.hex");
    load("mac_tags.hex");
    $readmemh({vectors, "/mac_blocks.hex"}, blocks);
    $readmemh({vectors, "/mac_tags.hex"}, tags);
    overwrite_test = $test$plusargs("overwrite");
    if (dut.LATENCY != LATENCY) begin
      $display("MAC error: the core reports a latency of %0d cycles, not %0d", dut.LATENCY, LATENCY);
      errors = errors + 1;
    end

    last_absorb[0] = -PHASE_PERIOD;
    last_absorb[1] = -PHASE_PERIOD;
    rst = 1'b1;
    absorb_valid = 1'b0;
    repeat (3) @(posedge clk);

    if (overwrite_test) begin
      overwrite();
    end

    // traffic
    burst(FULL_RATE_LINES, 1);
    for (int offset = 1; offset < PHASE_PERIOD; offset += 2) begin
      burst(OFFSET_LINES, offset);
    end
    for (int delay = 0; delay < PHASE_PERIOD; delay++) begin
      reset_in_traffic(RESET_LINES, delay);
    end
    random_traffic(VECTORS - issued);

    repeat (2 * LATENCY) next_edge();

    if (checked != issued) begin
      $display("MAC error: %0d of %0d lines came back", checked, issued);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("MAC PASS: %0d rounds a pass, %0d lines, %0d checked, %0d dropped by reset, full rate one line every %0d cycles",
               ROUNDS_PER_PASS, issued, checked - dropped_count, dropped_count, PASSES);
      $finish;
    end else begin
      $display("MAC FAIL: %0d rounds a pass, %0d errors", ROUNDS_PER_PASS, errors);
      $fatal(1);
    end
  end

  // checker
  always @(posedge clk) begin
    while (checked < issued && dropped[checked]) begin
      checked = checked + 1;
    end
    if (!rst && $isunknown(tag_valid)) begin
      $display("MAC error: tag_valid unknown at cycle %0d", cycle);
      errors = errors + 1;
    end else if (tag_valid === 1'b1) begin
      if (checked >= issued) begin
        $display("MAC error: tag with no line in flight at cycle %0d", cycle);
        errors = errors + 1;
      end else begin
        if (absorb_cycle[checked] + LATENCY != cycle) begin
          $display("MAC error: line %0d absorbed at cycle %0d came back at %0d", checked, absorb_cycle[checked], cycle);
          errors = errors + 1;
        end
        if (tag !== tags[checked] || tag_meta !== metas[checked]) begin
          $display("MAC error: line %0d tag %h meta %h, expected %h meta %h", checked, tag, tag_meta, tags[checked], metas[checked]);
          errors = errors + 1;
        end
        checked = checked + 1;
      end
    end else if (checked < issued && absorb_cycle[checked] + LATENCY <= cycle) begin
      $display("MAC error: line %0d absorbed at cycle %0d did not come back", checked, absorb_cycle[checked]);
      errors = errors + 1;
      checked = checked + 1;
    end
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("MAC FAIL: timed out after %0d cycles", TIMEOUT_CYCLES);
    $fatal(1);
  end

endmodule
