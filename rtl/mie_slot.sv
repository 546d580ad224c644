module mie_slot #(
  parameter int ROUNDS_PER_PASS = 3
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [255:0]  key,
  input  logic [4:0]    base,

  // demand reads
  input  logic          read_request,
  input  logic [1:0]    read_index,
  input  logic [10:0]   read_region,
  input  logic [13:0]   read_line,
  output logic          read_grant,
  output logic [2:0]    modify_index,
  input  logic [511:0]  read_data,
  input  logic [29:0]   read_addr,
  input  logic [7:0]    read_counter,
  input  logic          read_known,
  input  logic [23:0]   read_epoch,
  output logic          read_record,
  output logic [23:0]   read_record_epoch,

  // demand writes
  input  logic          write_request,
  input  logic [2:0]    write_index,
  input  logic [10:0]   write_region,
  input  logic [13:0]   write_line,
  input  logic          write_waiting,
  input  logic          write_following,
  output logic          write_grant,
  output logic          write_modify,
  input  logic [511:0]  write_data,
  input  logic [29:0]   write_addr,
  output logic [23:0]   expected_epoch,
  output logic          line_held,
  output logic          line_new,
  output logic          line_window,
  input  logic          write_absorb,
  input  logic [7:0]    write_counter,
  input  logic [23:0]   write_epoch,
  input  logic          write_wrap,
  input  logic          write_count_table,
  input  logic          write_fault,
  input  logic [2:0]    write_fault_kind,

  // refresh
  input  logic          refresh_running,
  input  logic [10:0]   refresh_region,
  input  logic [23:0]   refresh_epoch_next,
  input  logic [39:0]   refresh_new_digest,
  input  logic          refresh_digest_match,
  input  logic [13:0]   first_line,
  input  logic          wrapping,
  input  logic [13:0]   wrap_line,
  input  logic          wrap_new,
  input  logic [14:0]   new_count,
  input  logic [14:0]   request_count,
  input  logic          op_request,
  input  logic          op_retag,
  input  logic [5:0]    op_slot,
  input  logic [13:0]   op_line,
  output logic          op_grant,
  input  logic          op_cancel,
  input  logic [7:0]    refresh_counter,
  input  logic [23:0]   refresh_op_epoch,
  input  logic [511:0]  staging_data,
  input  logic          start_request,
  input  logic [10:0]   sweep_region,
  output logic          start_grant,
  input  logic          end_request,
  output logic          end_grant,
  output logic          start_valid,
  output logic          start_wrapping,
  output logic [10:0]   start_region,
  output logic [13:0]   start_line,
  output logic [23:0]   start_epoch,
  output logic [39:0]   start_digest,
  output logic          sweep_finished,
  output logic          sweep_refused,
  output logic          end_commit,

  // region table
  output logic          lookup_valid,
  output logic [10:0]   lookup_region,
  output logic [10:0]   modify_region,
  input  logic [23:0]   entry_epoch,
  input  logic [39:0]   entry_digest,
  output logic          update_valid,
  output logic          update_increment,
  output logic [23:0]   update_epoch,
  output logic [39:0]   update_digest,

  // MAC
  output logic          absorb_valid,
  output logic [1087:0] absorb_block,
  output logic [7:0]    absorb_meta,

  output logic          fault_valid,
  output logic [2:0]    fault_kind,
  output logic [29:0]   fault_addr,

  input  logic          engine_busy,
  output logic          engine_idle
);

  localparam int PASSES = 12 / ROUNDS_PER_PASS;
  localparam int LATENCY = 2 * PASSES;
  localparam int HISTORY = LATENCY - 2;

  typedef enum logic [2:0] {
    OP_READ,
    OP_WRITE,
    OP_CHECK,
    OP_RETAG,
    OP_START,
    OP_END
  } op_t;

  localparam logic [23:0] EPOCH_LAST = 24'hFFFFFF;

  // slot arbiter
  // A grant at edge g absorbs at g + 3. The phase of that edge is free when
  // nothing was granted at g - 2, g - 4 and so on within one MAC latency. A
  // refresh op that loses the staging port is dropped from the history in its
  // lookup cycle, so that its phase can be granted again two cycles later.
  logic [HISTORY-1:0] grant_history;
  logic               slot_free;
  logic               write_recent;
  logic               refresh_recent;
  logic               cancel_recent;
  logic               retry_lookup;
  logic               retry_lost;
  logic [1:0]         share_count;
  logic               read_turn;

  logic               write_ok;
  logic               op_ok;
  logic               start_ok;
  logic               end_ok;
  logic               demand;
  logic               demand_waits;
  logic               refresh_class;
  logic               refresh_turn;
  logic               grant_demand;
  logic               grant_refresh;
  logic               grant_any;

  always_comb begin
    slot_free = 1'b1;
    for (int k = 1; k < HISTORY; k += 2) begin
      if (grant_history[k]) begin
        slot_free = 1'b0;
      end
    end
  end

  // A write's outcome is known only after its modify stage, so the next write
  // waits until then, and a sweep start waits for every write that could wrap.
  assign write_ok = write_request && !write_recent;
  assign start_ok = start_request && !refresh_recent && !write_request && !write_waiting && !write_recent;
  assign end_ok = end_request && !refresh_recent;

  // Returns written every other cycle would cancel every retry in the same
  // phase, so an op whose retry is cancelled too waits one turn and moves to
  // the other phase.
  assign op_ok = op_request && !refresh_recent && !retry_lost;

  assign demand = read_request || write_ok;
  assign refresh_class = op_ok || start_ok;

  // A write queued behind one in the lookup or modify stage still waits for a
  // slot, so the refresh keeps to its share and the slot stays free for up to
  // two cycles until the write can be granted.
  assign demand_waits = demand || write_following;
  assign refresh_turn = refresh_class && (share_count == 2'd3 || !demand_waits);

  assign end_grant = slot_free && end_ok;
  assign grant_refresh = slot_free && !end_ok && refresh_turn;
  assign grant_demand = slot_free && !end_ok && !refresh_turn && demand;
  assign read_grant = grant_demand && read_request && (!write_ok || read_turn);
  assign write_grant = grant_demand && !read_grant;
  assign op_grant = grant_refresh && op_ok;
  assign start_grant = grant_refresh && !op_ok;
  assign grant_any = end_grant || grant_refresh || grant_demand;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_history <= '0;
      write_recent <= 1'b0;
      refresh_recent <= 1'b0;
      cancel_recent <= 1'b0;
      retry_lookup <= 1'b0;
      retry_lost <= 1'b0;
      share_count <= '0;
      read_turn <= 1'b0;
    end else begin
      grant_history <= {grant_history[HISTORY-2:1], grant_history[0] && !op_cancel, grant_any};
      write_recent <= write_grant;
      refresh_recent <= grant_refresh || end_grant;
      cancel_recent <= op_cancel;
      retry_lookup <= op_grant && cancel_recent;
      retry_lost <= op_cancel && retry_lookup;
      if (grant_refresh) begin
        share_count <= '0;
      end else if (grant_demand && share_count != 2'd3) begin
        share_count <= share_count + 2'd1;
      end
      if (read_grant && write_ok) begin
        read_turn <= 1'b0;
      end else if (write_grant && read_request) begin
        read_turn <= 1'b1;
      end
    end
  end

  // lookup stage
  op_t         s1_op;
  logic        s1_valid;
  logic [5:0]  s1_index;
  logic [10:0] s1_region;
  logic [13:0] s1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      s1_op <= OP_READ;
      s1_index <= {4'd0, read_index};
      s1_region <= read_region;
      s1_line <= read_line;
    end else if (write_grant) begin
      s1_op <= OP_WRITE;
      s1_index <= {3'd0, write_index};
      s1_region <= write_region;
      s1_line <= write_line;
    end else if (op_grant) begin
      s1_op <= op_retag ? OP_RETAG : OP_CHECK;
      s1_index <= op_slot;
      s1_region <= refresh_region;
      s1_line <= op_line;
    end else if (start_grant) begin
      s1_op <= OP_START;
      s1_index <= '0;
      s1_region <= sweep_region;
      s1_line <= '0;
    end else if (end_grant) begin
      s1_op <= OP_END;
      s1_index <= '0;
      s1_region <= refresh_region;
      s1_line <= '0;
    end
  end

  assign lookup_valid = s1_valid && (s1_op == OP_READ || s1_op == OP_WRITE || s1_op == OP_START);
  assign lookup_region = s1_region;

  // modify stage
  op_t         s2_op;
  logic        s2_valid;
  logic        s2_cancel;
  logic [5:0]  s2_index;
  logic [10:0] s2_region;
  logic [13:0] s2_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_cancel <= op_cancel;
    s2_index <= s1_index;
    s2_region <= s1_region;
    s2_line <= s1_line;
  end

  logic s2_read;
  logic s2_write;
  logic s2_refresh;
  logic s2_start;
  logic s2_end;

  assign s2_read = s2_valid && s2_op == OP_READ;
  assign s2_write = s2_valid && s2_op == OP_WRITE;
  assign s2_refresh = s2_valid && (s2_op == OP_CHECK || s2_op == OP_RETAG);
  assign s2_start = s2_valid && s2_op == OP_START;
  assign s2_end = s2_valid && s2_op == OP_END;
  assign modify_index = s2_index[2:0];
  assign modify_region = s2_region;

  mie_refresh_window u_window (
    .running       (refresh_running),
    .region        (refresh_region),
    .first_line    (first_line),
    .wrapping      (wrapping),
    .wrap_line     (wrap_line),
    .wrap_new      (wrap_new),
    .new_count     (new_count),
    .request_count (request_count),
    .line_region   (s2_region),
    .line          (s2_line),
    .in_region     (line_held),
    .line_new      (line_new),
    .line_window   (line_window)
  );

  // A held region's entry already carries the refresh epoch, and a line that
  // the refresh has made new expects the next one.
  assign expected_epoch = line_new ? refresh_epoch_next : entry_epoch;
  assign write_modify = s2_write;
  assign read_record = s2_read;
  assign read_record_epoch = read_known ? read_epoch : entry_epoch;

  // table updates and refresh events
  logic sweep_start_ok;

  assign update_valid = (s2_write && write_count_table) || s2_end;
  assign update_increment = s2_write;
  assign update_epoch = refresh_epoch_next;
  assign update_digest = refresh_new_digest;

  assign sweep_start_ok = s2_start && !refresh_running && entry_epoch != EPOCH_LAST;
  assign sweep_finished = s2_start;
  assign sweep_refused = s2_start && !refresh_running && entry_epoch == EPOCH_LAST;
  assign start_valid = (s2_write && write_wrap) || sweep_start_ok;
  assign start_wrapping = s2_write;
  assign start_region = s2_region;
  assign start_line = s2_line;
  assign start_epoch = s2_write ? expected_epoch : entry_epoch;
  assign start_digest = entry_digest;
  assign end_commit = s2_end;

  // fault of the modify stage
  logic        fault_now;
  logic [2:0]  fault_kind_now;
  logic [29:0] fault_addr_now;
  logic        fault_clk;

  always_comb begin
    fault_now = 1'b0;
    fault_kind_now = 3'd0;
    fault_addr_now = write_addr;
    if (s2_write && write_fault) begin
      fault_now = 1'b1;
      fault_kind_now = write_fault_kind;
    end else if (sweep_refused) begin
      fault_now = 1'b1;
      fault_kind_now = 3'd4;
      fault_addr_now = {base, s2_region, 14'd0};
    end else if (s2_end && !refresh_digest_match) begin
      fault_now = 1'b1;
      fault_kind_now = 3'd3;
      fault_addr_now = {base, refresh_region, 14'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= fault_now;
    end
  end

  mie_clock_gate u_fault_gate (
    .clk         (clk),
    .enable      (fault_now || rst),
    .test_enable (scan_en),
    .gated_clk   (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_kind <= fault_kind_now;
    fault_addr <= fault_addr_now;
  end

  // absorb register
  // The key is read straight from its core copy, which changes only while the
  // engine is idle, and the constant padding bits need no flops.
  logic         absorb_load;
  logic         absorb_now;
  logic         absorb_clk;
  logic [511:0] absorb_data;
  logic [29:0]  absorb_addr;
  logic [7:0]   absorb_counter;
  logic [23:0]  absorb_epoch;

  assign absorb_load = s2_read || s2_write || s2_refresh;
  assign absorb_now = s2_read || (s2_write && write_absorb) || (s2_refresh && !s2_cancel);

  always_ff @(posedge clk) begin
    if (rst) begin
      absorb_valid <= 1'b0;
    end else begin
      absorb_valid <= absorb_now;
    end
  end

  always_ff @(posedge clk) begin
    absorb_meta <= {s2_op[1:0], s2_index};
  end

  mie_clock_gate u_absorb_gate (
    .clk         (clk),
    .enable      (absorb_load || rst),
    .test_enable (scan_en),
    .gated_clk   (absorb_clk)
  );

  always_ff @(posedge absorb_clk) begin
    if (s2_read) begin
      absorb_data <= read_data;
      absorb_addr <= read_addr;
      absorb_counter <= read_counter;
      absorb_epoch <= read_record_epoch;
    end else if (s2_write) begin
      absorb_data <= write_data;
      absorb_addr <= write_addr;
      absorb_counter <= write_counter;
      absorb_epoch <= write_epoch;
    end else begin
      absorb_data <= staging_data;
      absorb_addr <= {base, s2_region, s2_line};
      absorb_counter <= refresh_counter;
      absorb_epoch <= refresh_op_epoch;
    end
  end

  assign absorb_block = {1'b1, 254'd0, 1'b1, absorb_epoch, absorb_counter, 2'b00, absorb_addr, absorb_data, key};

  // idle for the commit
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= !(engine_busy || s1_valid || s2_valid || absorb_valid);
    end
  end

endmodule
