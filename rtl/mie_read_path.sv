module mie_read_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic         commit_busy,
  input  logic [4:0]   base,

  // read return from the controller
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [29:0]  mc_rd_addr,
  input  logic [511:0] mc_rd_data,
  input  logic [63:0]  mc_rd_ecc,
  input  logic [7:0]   mc_rd_tag,
  input  logic         mc_rd_refresh,

  // verified read to the encryption engine
  output logic         ee_rd_valid,
  input  logic         ee_rd_ready,
  output logic [29:0]  ee_rd_addr,
  output logic [511:0] ee_rd_data,
  output logic [7:0]   ee_rd_ctr,
  output logic [23:0]  ee_rd_epoch,
  output logic [7:0]   ee_rd_tag,
  output logic [1:0]   ee_rd_status,

  // refresh state
  input  logic         refresh_running,
  input  logic [10:0]  refresh_region,
  input  logic [13:0]  first_line,
  input  logic         wrapping,
  input  logic [13:0]  wrap_line,
  input  logic         wrap_new,
  input  logic [14:0]  new_count,
  input  logic [14:0]  request_count,
  input  logic [23:0]  refresh_epoch,
  input  logic [23:0]  refresh_epoch_next,

  // refresh returns
  output logic         return_valid,
  output logic [5:0]   return_slot,
  output logic [511:0] return_data,
  output logic [63:0]  return_ecc,
  output logic         window_return,
  output logic [5:0]   window_slot,
  output logic [7:0]   window_counter,

  // slot
  output logic         read_request,
  output logic [1:0]   read_index,
  output logic [10:0]  read_region,
  output logic [13:0]  read_line,
  input  logic         read_grant,
  input  logic [1:0]   modify_index,
  output logic [511:0] modify_data,
  output logic [29:0]  modify_addr,
  output logic [7:0]   modify_counter,
  output logic         modify_known,
  output logic [23:0]  modify_epoch,
  input  logic         record_valid,
  input  logic [23:0]  record_epoch,

  // tags
  input  logic         tag_valid,
  input  logic [55:0]  tag,
  input  logic [7:0]   tag_meta,

  output logic         fault_valid,
  output logic [29:0]  fault_addr,
  output logic         busy
);

  localparam logic [1:0] META_READ = 2'd0;
  // A line holds an entry from the edge after its return to 12 or 13 edges after its grant. Reads are granted
  // in pairs 8 cycles apart, so 3 lines are held when the next must be taken, and ready wants room for one more.
  localparam int ENTRIES = 4;

  // input register
  logic         input_valid;
  logic         input_refresh;
  logic [29:0]  input_addr;
  logic [511:0] input_data;
  logic [63:0]  input_ecc;
  logic [7:0]   input_tag;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mc_rd_valid && mc_rd_ready;
    end
  end

  mie_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (mc_rd_ready || rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_refresh <= mc_rd_refresh;
    input_addr <= mc_rd_addr;
    input_data <= mc_rd_data;
    input_ecc <= mc_rd_ecc;
    input_tag <= mc_rd_tag;
  end

  assign return_valid = input_valid && input_refresh;
  assign return_slot = input_tag[5:0];
  assign return_data = input_data;
  assign return_ecc = input_ecc;

  // window compare and the epoch expected at the accepting edge
  // The refresh pointers lag the controller's acceptance of a write-back by one
  // edge, so here they show exactly the write-backs accepted before this return.
  logic        allocate;
  logic        input_inside;
  logic        input_held;
  logic        input_new;
  logic        input_window;
  logic [23:0] input_epoch;

  assign allocate = input_valid && !input_refresh;
  assign input_inside = input_addr[29:25] == base;
  assign input_epoch = input_new ? refresh_epoch_next : refresh_epoch;

  mie_refresh_window u_window (
    .running       (refresh_running && input_inside),
    .region        (refresh_region),
    .first_line    (first_line),
    .wrapping      (wrapping),
    .wrap_line     (wrap_line),
    .wrap_new      (wrap_new),
    .new_count     (new_count),
    .request_count (request_count),
    .line_region   (input_addr[24:14]),
    .line          (input_addr[13:0]),
    .in_region     (input_held),
    .line_new      (input_new),
    .line_window   (input_window)
  );

  // A demand return of a line that the sweep has requested and not yet made
  // new must carry the sweep's copy. The wrapping line has no staging slot.
  assign window_return = allocate && input_window && !(wrapping && input_addr[13:0] == wrap_line);
  assign window_slot = input_addr[5:0] - first_line[5:0];
  assign window_counter = input_ecc[63:56];

  // data queue
  logic [2:0]         tail;
  logic [2:0]         issue;
  logic [2:0]         head;
  logic [1:0]         tail_index;
  logic [1:0]         issue_index;
  logic [1:0]         head_index;
  logic               issue_open;
  logic [2:0]         occupancy;
  logic [2:0]         occupancy_next;
  logic [ENTRIES-1:0] entry_issued;
  logic [ENTRIES-1:0] entry_resolved;
  logic [ENTRIES-1:0] entry_mismatch;
  logic [ENTRIES-1:0] entry_inside;
  logic [ENTRIES-1:0] entry_known;
  logic [511:0]       entry_data [ENTRIES];
  logic [29:0]        entry_addr [ENTRIES];
  logic [63:0]        entry_ecc [ENTRIES];
  logic [7:0]         entry_tag [ENTRIES];
  logic [23:0]        entry_epoch [ENTRIES];

  logic               result_now;
  logic [1:0]         result_index;
  logic               result_mismatch;
  logic               issue_advance;
  logic               output_load;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         fill;
    logic         record;
    logic         line_clk;
    logic         epoch_clk;
    logic [511:0] data;
    logic [29:0]  addr;
    logic [63:0]  ecc;
    logic [7:0]   read_tag;
    logic         window_hit;
    logic         known;
    logic [23:0]  epoch;

    assign fill = allocate && tail_index == 2'(i);
    assign record = record_valid && modify_index == 2'(i);

    mie_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (fill || rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= input_data;
      addr <= input_addr;
      ecc <= input_ecc;
      read_tag <= input_tag;
      window_hit <= input_inside;
      known <= input_held;
    end

    mie_clock_gate u_epoch_gate (
      .clk         (clk),
      .enable      (fill || record || rst),
      .test_enable (scan_en),
      .gated_clk   (epoch_clk)
    );

    always_ff @(posedge epoch_clk) begin
      epoch <= fill ? input_epoch : record_epoch;
    end

    assign entry_data[i] = data;
    assign entry_addr[i] = addr;
    assign entry_ecc[i] = ecc;
    assign entry_tag[i] = read_tag;
    assign entry_inside[i] = window_hit;
    assign entry_known[i] = known;
    assign entry_epoch[i] = epoch;
  end

  // issue to the slot arbiter in arrival order, skipping lines outside the window
  // The pointers carry a wrap bit, so a full queue is not taken for an empty one.
  assign tail_index = tail[1:0];
  assign issue_index = issue[1:0];
  assign head_index = head[1:0];
  assign issue_open = issue != tail;
  assign read_request = issue_open && !entry_issued[issue_index];
  assign read_index = issue_index;
  assign read_region = entry_addr[issue_index][24:14];
  assign read_line = entry_addr[issue_index][13:0];
  assign issue_advance = issue_open && (entry_issued[issue_index] || read_grant);

  assign modify_data = entry_data[modify_index];
  assign modify_addr = entry_addr[modify_index];
  assign modify_counter = entry_ecc[modify_index][63:56];
  assign modify_known = entry_known[modify_index];
  assign modify_epoch = entry_epoch[modify_index];

  // tag compare
  assign result_now = tag_valid && tag_meta[7:6] == META_READ;
  assign result_index = tag_meta[1:0];
  assign result_mismatch = tag != entry_ecc[result_index][55:0];

  assign output_load = !ee_rd_valid && head != tail && entry_resolved[head_index];
  assign occupancy_next = occupancy + 3'(allocate) - 3'(output_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      issue <= '0;
      head <= '0;
      occupancy <= '0;
      entry_issued <= '0;
      entry_resolved <= '0;
      entry_mismatch <= '0;
      mc_rd_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;

      // A return may arrive at every edge while ready is high, so ready stays
      // high only while the queue has room for the one in the input register
      // and the next one.
      mc_rd_ready <= key_valid && !commit_busy && occupancy_next + 3'(mc_rd_ready) <= 3'(ENTRIES - 1);

      if (issue_advance) begin
        issue <= issue + 3'd1;
        entry_issued[issue_index] <= 1'b1;
      end

      if (result_now) begin
        entry_resolved[result_index] <= 1'b1;
        entry_mismatch[result_index] <= result_mismatch;
      end

      if (output_load) begin
        head <= head + 3'd1;
      end

      if (allocate) begin
        tail <= tail + 3'd1;
        entry_issued[tail_index] <= !input_inside;
        entry_resolved[tail_index] <= !input_inside;
        entry_mismatch[tail_index] <= 1'b0;
      end
    end
  end

  // output register
  logic output_clk;
  logic head_inside;
  logic head_mismatch;

  assign head_inside = entry_inside[head_index];
  assign head_mismatch = entry_mismatch[head_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      ee_rd_valid <= 1'b0;
    end else begin
      ee_rd_valid <= output_load || (ee_rd_valid && !ee_rd_ready);
    end
  end

  mie_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ee_rd_addr <= entry_addr[head_index];
    ee_rd_data <= head_mismatch ? 512'd0 : entry_data[head_index];
    ee_rd_ctr <= head_inside ? entry_ecc[head_index][63:56] : 8'd0;
    ee_rd_epoch <= head_inside ? entry_epoch[head_index] : 24'd0;
    ee_rd_tag <= entry_tag[head_index];
    ee_rd_status <= !head_inside ? 2'd2 : head_mismatch ? 2'd1 : 2'd0;
  end

  // read fault
  logic fault_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= result_now && result_mismatch;
    end
  end

  mie_clock_gate u_fault_gate (
    .clk         (clk),
    .enable      (result_now || rst),
    .test_enable (scan_en),
    .gated_clk   (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_addr <= entry_addr[result_index];
  end

  assign busy = input_valid || occupancy != 3'd0 || ee_rd_valid;

  result_for_queued_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !result_now || (entry_issued[result_index] && !entry_resolved[result_index]))
    else $error("mie_read_path: tag for a read that is not in flight");

endmodule
