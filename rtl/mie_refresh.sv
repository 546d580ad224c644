module mie_refresh (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   base,
  input  logic         key_valid,
  input  logic         clear_busy,
  input  logic         sweep_hold,

  // sweep request from the ring
  input  logic         sweep_request,
  output logic         sweep_taken,

  // refresh state
  output logic         running,
  output logic [10:0]  region,
  output logic [23:0]  epoch,
  output logic [23:0]  epoch_next,
  output logic [39:0]  old_digest,
  output logic [39:0]  new_digest,
  output logic         digest_match,
  output logic [13:0]  first_line,
  output logic         wrapping,
  output logic [13:0]  wrap_line,
  output logic         wrap_new,
  output logic [14:0]  new_count,
  output logic [14:0]  request_count,

  // slot requests
  output logic         op_request,
  output logic         op_retag,
  output logic [5:0]   op_slot,
  output logic [13:0]  op_line,
  input  logic         op_grant,
  output logic         op_cancel,
  output logic [7:0]   modify_counter,
  output logic [23:0]  modify_epoch,
  output logic         start_request,
  input  logic         start_grant,
  output logic         end_request,
  input  logic         end_grant,

  // events of the modify stage
  input  logic         start_valid,
  input  logic         start_wrapping,
  input  logic [10:0]  start_region,
  input  logic [13:0]  start_line,
  input  logic [23:0]  start_epoch,
  input  logic [39:0]  start_digest,
  input  logic         sweep_finished,
  input  logic         sweep_refused,
  input  logic         count_old,
  input  logic         count_new,
  input  logic         end_commit,

  // staging
  input  logic         return_valid,
  input  logic [5:0]   return_slot,
  input  logic [511:0] return_data,
  input  logic [63:0]  return_ecc,
  input  logic         window_return,
  input  logic [5:0]   window_slot,
  input  logic [7:0]   window_counter,
  output logic [511:0] staging_data,
  output logic         staging_busy,

  // tags
  input  logic         tag_valid,
  input  logic [55:0]  tag,
  input  logic [7:0]   tag_meta,

  // write-back
  output logic         writeback_request,
  output logic [29:0]  writeback_addr,
  output logic [63:0]  writeback_ecc,
  input  logic         writeback_grant,
  input  logic         writeback_accept,
  input  logic         wrap_accept,

  // refresh read requests
  output logic         mc_rf_valid,
  input  logic         mc_rf_ready,
  output logic [29:0]  mc_rf_addr,
  output logic [5:0]   mc_rf_tag,
  output logic [24:0]  probe_line,
  input  logic         probe_hit,

  output logic         fault_valid,
  output logic [29:0]  fault_addr,
  output logic         busy
);

  localparam logic [1:0] META_CHECK = 2'd2;
  localparam logic [1:0] META_RETAG = 2'd3;
  localparam int SLOTS = 64;
  localparam int FIFO_DEPTH = 4;

  logic [14:0] sweep_length;
  logic [14:0] check_count;
  logic [14:0] retag_count;
  logic [14:0] in_flight;
  logic [13:0] request_line;
  logic        request_now;
  logic        probe_fresh;
  logic        request_clk;

  logic [SLOTS-1:0] slot_returned;
  logic [SLOTS-1:0] slot_passed;
  logic [SLOTS-1:0] slot_failed;
  logic [63:0]      slot_ecc [SLOTS];

  logic [5:0]  return_offset;
  logic        return_write;

  logic        op_s1_valid;
  logic        op_s1_retag;
  logic [5:0]  op_s1_slot;
  logic [13:0] op_s1_line;
  logic        op_s2_valid;
  logic        op_s2_retag;
  logic [5:0]  op_s2_slot;
  logic [13:0] op_s2_line;
  logic [63:0] op_s2_ecc;

  logic [5:0]  retag_slot;
  logic [5:0]  check_slot;
  logic        retag_pending;
  logic        retag_room;
  logic        retag_ready;
  logic        retag_skip;
  logic        check_ready;
  logic [1:0]  retag_flight;

  logic [55:0] check_tag [FIFO_DEPTH];
  logic [7:0]  check_counter [FIFO_DEPTH];
  logic [5:0]  check_result_slot [FIFO_DEPTH];
  logic [13:0] check_line [FIFO_DEPTH];
  logic [1:0]  check_write;
  logic [1:0]  check_read;
  logic [2:0]  check_fill;
  logic        check_push;
  logic        check_result;
  logic        check_pass;

  logic [55:0] retag_tag [FIFO_DEPTH];
  logic [1:0]  retag_write;
  logic [1:0]  retag_read;
  logic [2:0]  retag_fill;
  logic        retag_result;

  logic [5:0]  new_slot;
  logic        writeback_busy;
  logic        retire_failed;
  logic        retire;
  logic        all_new;
  logic        start_sent;
  logic        end_sent;
  logic [39:0] sweep_sum;
  logic        sweep_started;

  logic        staging_enable;
  logic [5:0]  staging_slot;

  assign sweep_length = wrapping ? 15'd16383 : 15'd16384;
  assign in_flight = request_count - new_count;
  assign new_slot = new_count[5:0];

  // refresh read requests
  // A line is requested only once the write path has compared it with every
  // tagged write, so no write-back can overtake a demand write of that line.
  assign request_line = first_line + request_count[13:0];
  assign probe_line = {region, request_line};
  assign request_now = running && !end_sent && request_count < sweep_length && in_flight < 15'(SLOTS)
                    && probe_fresh && !probe_hit && !mc_rf_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_rf_valid <= 1'b0;
      probe_fresh <= 1'b0;
    end else begin
      mc_rf_valid <= request_now || (mc_rf_valid && !mc_rf_ready);
      probe_fresh <= !(request_now || start_valid);
    end
  end

  mie_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_now || rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mc_rf_addr <= {base, region, request_line};
    mc_rf_tag <= request_count[5:0];
  end

  // returns into staging
  assign return_offset = return_slot - new_slot;
  assign return_write = return_valid && running && 15'(return_offset) < in_flight && !slot_returned[return_slot];

  // window compare
  // A demand return of a window line that comes before the line's refresh
  // return leaves its counter in the slot's counter field, and the refresh
  // return is compared with it before it takes the field.
  logic [SLOTS-1:0] slot_seen;
  logic             window_known;
  logic             window_record;
  logic [7:0]       slot_counter_in;
  logic             window_differs;
  logic             return_differs;
  logic             window_mismatch;

  assign window_known = slot_returned[window_slot] || slot_seen[window_slot];
  assign window_record = window_return && running && !window_known;
  assign window_differs = window_return && running && window_known && slot_ecc[window_slot][63:56] != window_counter;
  assign return_differs = return_write && slot_seen[return_slot] && slot_ecc[return_slot][63:56] != return_ecc[63:56];
  assign slot_counter_in = return_write ? return_ecc[63:56] : window_counter;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_ecc
    logic ecc_clk;

    mie_clock_gate u_ecc_gate (
      .clk         (clk),
      .enable      ((return_write && return_slot == 6'(s)) || (window_record && window_slot == 6'(s)) || rst),
      .test_enable (scan_en),
      .gated_clk   (ecc_clk)
    );

    logic [63:0] ecc;

    always_ff @(posedge ecc_clk) begin
      ecc <= {slot_counter_in, return_ecc[55:0]};
    end

    assign slot_ecc[s] = ecc;
  end

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      slot_seen <= '0;
      window_mismatch <= 1'b0;
    end else begin
      if (window_record) begin
        slot_seen[window_slot] <= 1'b1;
      end
      if (return_write) begin
        slot_seen[return_slot] <= 1'b0;
      end
      if (window_differs || return_differs) begin
        window_mismatch <= 1'b1;
      end
    end
  end

  // staging port: a return write first, then the op of the lookup stage, then a write-back
  assign op_cancel = op_s1_valid && return_write;
  assign staging_busy = return_write || op_s1_valid;
  assign staging_enable = return_write || op_s1_valid || writeback_grant;
  assign staging_slot = return_write ? return_slot : op_s1_valid ? op_s1_slot : new_slot;

  mie_sram_64x256 u_staging_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (staging_enable),
    .we        (return_write),
    .addr      (staging_slot),
    .wdata     (return_data[255:0]),
    .rdata     (staging_data[255:0])
  );

  mie_sram_64x256 u_staging_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (staging_enable),
    .we        (return_write),
    .addr      (staging_slot),
    .wdata     (return_data[511:256]),
    .rdata     (staging_data[511:256])
  );

  // check and re-tag, each in sweep order
  assign retag_slot = retag_count[5:0];
  assign check_slot = check_count[5:0];
  assign retag_pending = retag_count < check_count;
  assign retag_room = 3'(retag_flight) + retag_fill < 3'(FIFO_DEPTH);
  assign retag_ready = retag_pending && slot_passed[retag_slot] && retag_room;
  assign retag_skip = retag_pending && slot_failed[retag_slot] && !op_s1_valid;
  assign check_ready = check_count < request_count && slot_returned[check_slot];

  assign op_request = running && !op_s1_valid && (retag_ready || check_ready);
  assign op_retag = retag_ready;
  assign op_slot = retag_ready ? retag_slot : check_slot;
  assign op_line = first_line + (retag_ready ? retag_count[13:0] : check_count[13:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_s1_valid <= 1'b0;
      op_s2_valid <= 1'b0;
    end else begin
      op_s1_valid <= op_grant;
      op_s2_valid <= op_s1_valid && !op_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (op_grant) begin
      op_s1_retag <= op_retag;
      op_s1_slot <= op_slot;
      op_s1_line <= op_line;
    end
    op_s2_retag <= op_s1_retag;
    op_s2_slot <= op_s1_slot;
    op_s2_line <= op_s1_line;
  end

  // fields of the modify stage
  assign op_s2_ecc = slot_ecc[op_s2_slot];
  assign modify_counter = op_s2_retag ? 8'd0 : op_s2_ecc[63:56];
  assign modify_epoch = op_s2_retag ? epoch_next : epoch;

  // expected tags of checks in flight
  assign check_push = op_s2_valid && !op_s2_retag;
  assign check_result = tag_valid && tag_meta[7:6] == META_CHECK;
  assign check_pass = tag == check_tag[check_read];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_check_entry
    logic entry_clk;

    mie_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((check_push && check_write == 2'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [55:0] expected_tag;
    logic [7:0]  counter;
    logic [5:0]  slot;
    logic [13:0] line;

    always_ff @(posedge entry_clk) begin
      expected_tag <= op_s2_ecc[55:0];
      counter <= op_s2_ecc[63:56];
      slot <= op_s2_slot;
      line <= op_s2_line;
    end

    assign check_tag[i] = expected_tag;
    assign check_counter[i] = counter;
    assign check_result_slot[i] = slot;
    assign check_line[i] = line;
  end

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      check_write <= '0;
      check_read <= '0;
      check_fill <= '0;
    end else begin
      check_write <= check_write + 2'(check_push);
      check_read <= check_read + 2'(check_result);
      check_fill <= check_fill + 3'(check_push) - 3'(check_result);
    end
  end

  // new tags, in sweep order of the lines that passed
  assign retag_result = tag_valid && tag_meta[7:6] == META_RETAG;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_retag_entry
    logic entry_clk;

    mie_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((retag_result && retag_write == 2'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [55:0] new_tag;

    always_ff @(posedge entry_clk) begin
      new_tag <= tag;
    end

    assign retag_tag[i] = new_tag;
  end

  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      retag_write <= '0;
      retag_read <= '0;
      retag_fill <= '0;
    end else begin
      retag_write <= retag_write + 2'(retag_result);
      retag_read <= retag_read + 2'(writeback_accept);
      retag_fill <= retag_fill + 3'(retag_result) - 3'(writeback_accept);
    end
  end

  // write-back and retire, in sweep order
  assign writeback_request = running && new_count < request_count && slot_passed[new_slot]
                          && retag_fill != 3'd0 && !writeback_busy;
  assign writeback_addr = {base, region, first_line + new_count[13:0]};
  assign writeback_ecc = {8'd0, retag_tag[retag_read]};
  assign retire_failed = new_count < retag_count && slot_failed[new_slot] && !writeback_busy;
  assign retire = writeback_accept || retire_failed;
  assign all_new = running && new_count == sweep_length && (!wrapping || wrap_new) && !writeback_busy;

  // pointers and slot flags
  always_ff @(posedge clk) begin
    if (rst || start_valid) begin
      request_count <= '0;
      check_count <= '0;
      retag_count <= '0;
      new_count <= '0;
      retag_flight <= '0;
      writeback_busy <= 1'b0;
      slot_returned <= '0;
      slot_passed <= '0;
      slot_failed <= '0;
    end else begin
      if (request_now) begin
        request_count <= request_count + 15'd1;
      end

      if (op_cancel && !op_s1_retag) begin
        check_count <= check_count - 15'd1;
      end else if (op_grant && !op_retag) begin
        check_count <= check_count + 15'd1;
      end

      if (op_cancel && op_s1_retag) begin
        retag_count <= retag_count - 15'd1;
      end else if ((op_grant && op_retag) || retag_skip) begin
        retag_count <= retag_count + 15'd1;
      end

      retag_flight <= retag_flight + 2'(op_grant && op_retag) - 2'(op_cancel && op_s1_retag) - 2'(retag_result);

      if (writeback_grant) begin
        writeback_busy <= 1'b1;
      end else if (writeback_accept) begin
        writeback_busy <= 1'b0;
      end

      if (return_write) begin
        slot_returned[return_slot] <= 1'b1;
      end

      if (check_result) begin
        slot_passed[check_result_slot[check_read]] <= check_pass;
        slot_failed[check_result_slot[check_read]] <= !check_pass;
      end

      if (retire) begin
        new_count <= new_count + 15'd1;
        slot_returned[new_slot] <= 1'b0;
        slot_passed[new_slot] <= 1'b0;
        slot_failed[new_slot] <= 1'b0;
      end
    end
  end

  // sweep sum, digests and region state
  assign sweep_started = start_valid && !start_wrapping;
  assign end_request = all_new && !end_sent;
  assign start_request = sweep_request && !sweep_taken && !running && !start_sent && key_valid && !clear_busy
                      && !sweep_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      wrap_new <= 1'b0;
      start_sent <= 1'b0;
      end_sent <= 1'b0;
      sweep_taken <= 1'b0;
    end else begin
      if (start_valid) begin
        running <= 1'b1;
      end else if (end_commit) begin
        running <= 1'b0;
      end

      if (start_valid) begin
        wrap_new <= 1'b0;
      end else if (wrap_accept && running) begin
        wrap_new <= 1'b1;
      end

      if (start_grant) begin
        start_sent <= 1'b1;
      end else if (sweep_finished) begin
        start_sent <= 1'b0;
      end

      if (end_grant) begin
        end_sent <= 1'b1;
      end else if (end_commit) begin
        end_sent <= 1'b0;
      end

      sweep_taken <= (sweep_taken && sweep_request) || sweep_started || sweep_refused;
    end
  end

  logic region_clk;

  mie_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (start_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region <= start_region;
    epoch <= start_epoch;
    epoch_next <= start_epoch + 24'd1;
    wrapping <= start_wrapping;
    wrap_line <= start_line;
    first_line <= start_wrapping ? start_line + 14'd1 : 14'd0;
  end

  logic digest_clk;

  mie_clock_gate u_digest_gate (
    .clk         (clk),
    .enable      (start_valid || count_old || count_new || check_result || rst),
    .test_enable (scan_en),
    .gated_clk   (digest_clk)
  );

  // The wrapping line's counter before the write (255) stands in for its read.
  always_ff @(posedge digest_clk) begin
    if (start_valid) begin
      old_digest <= start_digest;
      new_digest <= '0;
      sweep_sum <= start_wrapping ? 40'd255 : 40'd0;
    end else begin
      if (count_old) begin
        old_digest <= old_digest + 40'd1;
      end
      if (count_new) begin
        new_digest <= new_digest + 40'd1;
      end
      if (check_result && check_pass) begin
        sweep_sum <= sweep_sum + 40'(check_counter[check_read]);
      end
    end
  end

  always_ff @(posedge clk) begin
    digest_match <= sweep_sum == old_digest && !window_mismatch;
  end

  // swept-line fault
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= check_result && !check_pass;
    end
  end

  logic fault_clk;

  mie_clock_gate u_fault_gate (
    .clk         (clk),
    .enable      (check_result || rst),
    .test_enable (scan_en),
    .gated_clk   (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_addr <= {base, region, check_line[check_read]};
  end

  assign busy = running || start_sent;

  check_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !check_result || tag_meta[5:0] == check_result_slot[check_read])
    else $error("mie_refresh: check result out of sweep order");
  check_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !check_push || check_fill < 3'(FIFO_DEPTH) || check_result)
    else $error("mie_refresh: check queue overflow");

endmodule
