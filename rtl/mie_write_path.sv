module mie_write_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         key_valid,
  input  logic [4:0]   base,

  // write from the encryption engine
  input  logic         ee_wr_valid,
  output logic         ee_wr_ready,
  input  logic [29:0]  ee_wr_addr,
  input  logic [511:0] ee_wr_data,
  input  logic [7:0]   ee_wr_ctr,
  input  logic [23:0]  ee_wr_epoch,
  output logic         ee_wr_done,
  output logic [29:0]  ee_wr_done_addr,

  // write to the controller
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [29:0]  mc_wr_addr,
  output logic [511:0] mc_wr_data,
  output logic [63:0]  mc_wr_ecc,

  // refresh state
  input  logic         refresh_running,
  input  logic [10:0]  refresh_region,
  input  logic [13:0]  first_line,
  input  logic         wrapping,
  input  logic [13:0]  wrap_line,
  input  logic         wrap_new,
  input  logic [14:0]  new_count,
  input  logic [14:0]  request_count,

  // slot
  output logic         write_request,
  output logic [2:0]   write_index,
  output logic [10:0]  write_region,
  output logic [13:0]  write_line,
  input  logic         write_grant,
  output logic         write_waiting,
  output logic         write_following,
  input  logic         modify_valid,
  input  logic [2:0]   modify_index,
  output logic [511:0] modify_data,
  output logic [29:0]  modify_addr,
  input  logic [23:0]  expected_epoch,
  input  logic         line_held,
  input  logic         line_new,
  input  logic         line_window,
  output logic         modify_absorb,
  output logic [7:0]   modify_counter,
  output logic [23:0]  modify_epoch,
  output logic         modify_wrap,
  output logic         count_table,
  output logic         count_old,
  output logic         count_new,
  output logic         modify_fault,
  output logic [2:0]   modify_fault_kind,

  // tags
  input  logic         tag_valid,
  input  logic [55:0]  tag,
  input  logic [7:0]   tag_meta,

  // refresh requests and write-backs
  input  logic [24:0]  probe_line,
  output logic         probe_hit,
  input  logic         writeback_request,
  input  logic [29:0]  writeback_addr,
  input  logic [63:0]  writeback_ecc,
  input  logic         staging_busy,
  input  logic [511:0] staging_data,
  output logic         writeback_grant,
  output logic         writeback_accept,
  output logic         wrap_accept,

  output logic         busy
);

  localparam logic [1:0] META_WRITE = 2'd1;
  // A line holds an entry from the edge after its write to 12 edges after its grant, when the output register takes
  // it. Writes are granted 3 and 5 cycles apart in turn, so 3 lines are held when the next must be taken, plus 1 for ready.
  localparam int ENTRIES = 4;
  localparam int WAITS = 4;

  typedef enum logic [2:0] {
    FREE,
    QUEUED,
    GRANTED,
    WAITING,
    MOVED,
    TAGGING,
    READY,
    DISCARDED
  } entry_state_t;

  typedef enum logic [1:0] {
    WAIT_NEW,
    WAIT_END,
    WAIT_ORDER
  } wait_reason_t;

  // input register
  logic         input_valid;
  logic [29:0]  input_addr;
  logic [511:0] input_data;
  logic [7:0]   input_ctr;
  logic [23:0]  input_epoch;
  logic         input_inside;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ee_wr_valid && ee_wr_ready;
    end
  end

  mie_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ee_wr_ready || rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_addr <= ee_wr_addr;
    input_data <= ee_wr_data;
    input_ctr <= ee_wr_ctr;
    input_epoch <= ee_wr_epoch;
  end

  assign input_inside = input_addr[29:25] == base;

  // modify stage source
  logic       modify_main;
  logic       modify_wait;
  logic [1:0] modify_slot;
  logic       tag_now;
  logic       tag_main;
  logic       tag_wait;
  logic [1:0] tag_slot;

  assign modify_main = modify_valid && !modify_index[2];
  assign modify_wait = modify_valid && modify_index[2];
  assign modify_slot = modify_index[1:0];
  assign tag_now = tag_valid && tag_meta[7:6] == META_WRITE;
  assign tag_main = tag_now && !tag_meta[2];
  assign tag_wait = tag_now && tag_meta[2];
  assign tag_slot = tag_meta[1:0];

  // data queue
  // A write leaves its entry when the output register takes it, and the output
  // stage then gives its done pulse, so the queue holds no copy of a line that
  // waits for the controller. A write that must wait moves to the wait buffer
  // and leaves its entry behind as MOVED.
  entry_state_t [ENTRIES-1:0] entry_state;
  logic [ENTRIES-1:0] entry_wrap;
  logic [511:0]       entry_data [ENTRIES];
  logic [29:0]        entry_addr [ENTRIES];
  logic [7:0]         entry_counter [ENTRIES];
  logic [55:0]        entry_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_inside;
  logic [ENTRIES-1:0] entry_blocking;
  logic [ENTRIES-1:0] entry_decided;

  logic [2:0]         tail;
  logic [2:0]         issue;
  logic [2:0]         head;
  logic [1:0]         tail_index;
  logic [1:0]         issue_index;
  logic [1:0]         head_index;
  logic               issue_open;
  logic               head_open;
  logic [2:0]         occupancy;
  logic [2:0]         occupancy_next;
  logic               leave;

  // The pointers carry a wrap bit, so a full queue is not taken for an empty one.
  assign tail_index = tail[1:0];
  assign issue_index = issue[1:0];
  assign head_index = head[1:0];
  assign issue_open = issue != tail;
  assign head_open = head != tail;

  logic absorb_main;

  // Until its modify stage a write keeps the counter and epoch that it came
  // with in its ECC fields, which then take the new counter and the tag. A
  // line outside the window keeps the zero ECC field of its fill.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         fill;
    logic         decide;
    logic         tag_fill;
    logic         line_clk;
    logic         tag_clk;
    logic [511:0] data;
    logic [29:0]  addr;
    logic [7:0]   counter;
    logic         window_hit;
    logic [55:0]  line_tag;

    assign fill = input_valid && tail_index == 2'(i);
    assign decide = absorb_main && modify_slot == 2'(i);
    assign tag_fill = tag_main && tag_slot == 2'(i);

    mie_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (fill || rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= input_data;
      addr <= input_addr;
      window_hit <= input_inside;
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        counter <= input_inside ? input_ctr : 8'd0;
      end else if (decide) begin
        counter <= modify_counter;
      end
    end

    mie_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (fill || tag_fill || rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag <= !fill ? tag : input_inside ? {32'd0, input_epoch} : 56'd0;
    end

    assign entry_data[i] = data;
    assign entry_addr[i] = addr;
    assign entry_counter[i] = counter;
    assign entry_tag[i] = line_tag;
    assign entry_inside[i] = window_hit;

    // A tagged write holds back the refresh request of its line until the
    // controller has accepted it. A waiting write does not, since the sweep
    // must pass its line before it can go on.
    assign entry_blocking[i] = window_hit && (entry_state[i] == GRANTED || entry_state[i] == TAGGING
                                           || entry_state[i] == READY);
    assign entry_decided[i] = window_hit && (entry_state[i] == TAGGING || entry_state[i] == READY);
  end

  // wait buffer
  entry_state_t [WAITS-1:0] wait_state;
  wait_reason_t             wait_reason [WAITS];
  logic [WAITS-1:0]         wait_wrap;
  logic [WAITS-1:0]         wait_released;
  logic [WAITS-1:0]         wait_retry;
  logic [WAITS-1:0]         wait_blocking;
  logic [WAITS-1:0]         wait_busy;
  logic [WAITS-1:0]         wait_earlier [WAITS];
  logic [WAITS-1:0]         wait_behind;
  logic [WAITS-1:0]         wait_held_back;
  logic [511:0]             wait_data [WAITS];
  logic [29:0]              wait_addr [WAITS];
  logic [7:0]               wait_counter [WAITS];
  logic [55:0]              wait_tag [WAITS];

  logic                     wait_free;
  logic [1:0]               wait_free_slot;
  logic                     move;
  logic                     hold;
  logic                     absorb_wait;
  logic                     refresh_was_running;
  logic                     refresh_ended;
  wait_reason_t             hold_reason;

  always_comb begin
    wait_free = 1'b0;
    wait_free_slot = 2'd0;
    for (int i = WAITS - 1; i >= 0; i--) begin
      if (wait_state[i] == FREE) begin
        wait_free = 1'b1;
        wait_free_slot = 2'(i);
      end
    end
  end

  assign move = modify_main && hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_was_running <= 1'b0;
    end else begin
      refresh_was_running <= refresh_running;
    end
  end

  assign refresh_ended = refresh_was_running && !refresh_running;

  for (genvar i = 0; i < WAITS; i++) begin : g_wait
    logic         capture;
    logic         decide;
    logic         tag_fill;
    logic         line_clk;
    logic         tag_clk;
    logic         line_new_now;
    logic         retry_now;
    logic [511:0] data;
    logic [29:0]  addr;
    logic [7:0]   counter;
    logic [55:0]  line_tag;

    assign capture = move && wait_free_slot == 2'(i);
    assign decide = absorb_wait && modify_slot == 2'(i);
    assign tag_fill = tag_wait && tag_slot == 2'(i);

    mie_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (capture || rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= modify_data;
      addr <= modify_addr;
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        counter <= entry_counter[modify_slot];
      end else if (decide) begin
        counter <= modify_counter;
      end
    end

    mie_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (capture || tag_fill || rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag <= capture ? entry_tag[modify_slot] : tag;
    end

    assign wait_data[i] = data;
    assign wait_addr[i] = addr;
    assign wait_counter[i] = counter;
    assign wait_tag[i] = line_tag;

    mie_refresh_window u_window (
      .running       (refresh_running),
      .region        (refresh_region),
      .first_line    (first_line),
      .wrapping      (wrapping),
      .wrap_line     (wrap_line),
      .wrap_new      (wrap_new),
      .new_count     (new_count),
      .request_count (request_count),
      .line_region   (wait_addr[i][24:14]),
      .line          (wait_addr[i][13:0]),
      .in_region     (),
      .line_new      (line_new_now),
      .line_window   ()
    );

    // a write behind an earlier waiting write of the same line
    always_comb begin
      wait_behind[i] = 1'b0;
      for (int j = 0; j < WAITS; j++) begin
        if (wait_earlier[i][j] && wait_state[j] != FREE && wait_addr[j][24:0] == wait_addr[i][24:0]) begin
          wait_behind[i] = 1'b1;
        end
      end
    end

    // A waiting write sent ahead of an earlier write of its line that is
    // still in the queue would overtake it on mc_wr.
    always_comb begin
      wait_held_back[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (entry_decided[j] && entry_addr[j][24:0] == wait_addr[i][24:0]) begin
          wait_held_back[i] = 1'b1;
        end
      end
    end

    // A write is tried again once its line is new or the refresh that it
    // waited for has ended, and one held only for the order of its line once
    // the earlier write has left.
    assign retry_now = wait_state[i] == WAITING && !wait_behind[i]
                    && (wait_reason[i] == WAIT_ORDER || wait_released[i]
                        || (wait_reason[i] == WAIT_NEW && line_new_now));

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_retry[i] <= 1'b0;
        wait_released[i] <= 1'b0;
      end else begin
        wait_retry[i] <= retry_now;
        if (capture || (modify_wait && hold && modify_slot == 2'(i))) begin
          wait_released[i] <= 1'b0;
        end else if (refresh_ended) begin
          wait_released[i] <= 1'b1;
        end
      end
    end

    assign wait_blocking[i] = wait_state[i] == GRANTED || wait_state[i] == TAGGING || wait_state[i] == READY;
    assign wait_busy[i] = wait_state[i] != FREE;
  end

  // When a refresh ends, the writes that waited for it are tried before the
  // queue goes on, so that a later wrap cannot start the next refresh first.
  logic [WAITS-1:0] wait_due;
  logic             retry_due;

  for (genvar i = 0; i < WAITS; i++) begin : g_due
    assign wait_due[i] = wait_state[i] == WAITING && wait_released[i] && !wait_behind[i];
  end

  assign retry_due = (refresh_ended && write_waiting) || |wait_due;

  // refresh request probe
  logic probe_match;
  logic output_demand;

  always_comb begin
    probe_match = output_demand && mc_wr_addr == {base, probe_line};
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_blocking[i] && entry_addr[i][24:0] == probe_line) begin
        probe_match = 1'b1;
      end
    end
    for (int i = 0; i < WAITS; i++) begin
      if (wait_blocking[i] && wait_addr[i][24:0] == probe_line) begin
        probe_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_hit <= probe_match;
  end

  // counter and epoch rules for the write in the modify stage
  logic [23:0] write_epoch;
  logic [7:0]  write_ctr;
  logic        epoch_ahead;
  logic        epoch_same;
  logic        wraps;
  logic        exhausted;
  logic        wait_line;
  logic        wait_end;
  logic        order_hold;
  logic        discard;

  assign write_epoch = modify_index[2] ? wait_tag[modify_slot][23:0] : entry_tag[modify_slot][23:0];
  assign write_ctr = modify_index[2] ? wait_counter[modify_slot] : entry_counter[modify_slot];
  assign epoch_ahead = write_epoch > expected_epoch;
  assign epoch_same = write_epoch == expected_epoch;
  assign wraps = epoch_same && write_ctr == 8'hFF;
  assign exhausted = wraps && expected_epoch == 24'hFFFFFF;

  // A write from the queue waits behind every write of its line in the wait
  // buffer, and behind the writes still to be tried at a refresh end, since
  // one granted just before the end is decided after it. A write from the
  // wait buffer has none ahead when it is tried.
  always_comb begin
    order_hold = !modify_index[2] && retry_due;
    for (int i = 0; i < WAITS; i++) begin
      if (!modify_index[2] && wait_busy[i] && wait_addr[i][24:0] == modify_addr[24:0]) begin
        order_hold = 1'b1;
      end
    end
  end

  always_comb begin
    wait_line = 1'b0;
    wait_end = 1'b0;
    discard = 1'b0;
    modify_fault_kind = 3'd0;
    if (order_hold) begin
      wait_line = 1'b0;
    end else if (line_window) begin
      wait_line = 1'b1;
    end else if (epoch_ahead) begin
      discard = 1'b1;
      modify_fault_kind = 3'd5;
    end else if (wraps && line_held && !line_new) begin
      wait_line = 1'b1;
    end else if (wraps && refresh_running) begin
      wait_end = 1'b1;
    end else if (exhausted) begin
      discard = 1'b1;
      modify_fault_kind = 3'd4;
    end
  end

  assign hold = order_hold || wait_line || wait_end;
  assign hold_reason = order_hold ? WAIT_ORDER : wait_end ? WAIT_END : WAIT_NEW;
  assign modify_absorb = modify_valid && !hold && !discard;
  assign absorb_main = modify_absorb && !modify_index[2];
  assign absorb_wait = modify_absorb && modify_index[2];
  assign modify_fault = modify_valid && discard;
  assign modify_wrap = modify_absorb && wraps;
  assign modify_counter = wraps ? 8'd0 : epoch_same ? write_ctr + 8'd1 : 8'd1;
  assign modify_epoch = wraps ? expected_epoch + 24'd1 : expected_epoch;
  assign count_table = modify_absorb && !wraps && !line_held;
  assign count_old = modify_absorb && !wraps && line_held && !line_new;
  assign count_new = modify_absorb && !wraps && line_held && line_new;
  assign modify_data = modify_index[2] ? wait_data[modify_slot] : entry_data[modify_slot];
  assign modify_addr = modify_index[2] ? wait_addr[modify_slot] : entry_addr[modify_slot];

  // issue to the slot arbiter
  // One write at a time is between its grant and its modify stage, since the
  // next write's decision needs the outcome of the one before. The oldest
  // waiting write that may be tried again goes first, then the queue in
  // arrival order, which needs a free wait entry in case its write must wait.
  logic       write_in_flight;
  logic       wait_pick_valid;
  logic [1:0] wait_pick;
  logic       issue_ready;
  logic       issue_skip;
  logic [2:0] follow;
  logic [1:0] follow_index;
  logic       follow_ready;

  always_comb begin
    write_in_flight = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_state[i] == GRANTED) begin
        write_in_flight = 1'b1;
      end
    end
    for (int i = 0; i < WAITS; i++) begin
      if (wait_state[i] == GRANTED) begin
        write_in_flight = 1'b1;
      end
    end
  end

  logic [WAITS-1:0] wait_oldest;

  for (genvar i = 0; i < WAITS; i++) begin : g_pick
    always_comb begin
      wait_oldest[i] = wait_retry[i] && wait_state[i] == WAITING;
      for (int j = 0; j < WAITS; j++) begin
        if (wait_earlier[i][j] && wait_retry[j] && wait_state[j] == WAITING) begin
          wait_oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    wait_pick_valid = 1'b0;
    wait_pick = 2'd0;
    for (int i = WAITS - 1; i >= 0; i--) begin
      if (wait_oldest[i]) begin
        wait_pick_valid = 1'b1;
        wait_pick = 2'(i);
      end
    end
  end

  assign issue_ready = issue_open && entry_inside[issue_index] && entry_state[issue_index] == QUEUED && wait_free
                    && !retry_due;
  assign issue_skip = issue_open && !entry_inside[issue_index];
  assign write_request = !write_in_flight && (wait_pick_valid || issue_ready);
  assign write_index = wait_pick_valid ? {1'b1, wait_pick} : {1'b0, issue_index};
  assign write_region = wait_pick_valid ? wait_addr[wait_pick][24:14] : entry_addr[issue_index][24:14];
  assign write_line = wait_pick_valid ? wait_addr[wait_pick][13:0] : entry_addr[issue_index][13:0];

  // a write that waits for a slot behind one that has not yet left its modify stage
  assign follow = issue + 3'd1;
  assign follow_index = follow[1:0];
  assign follow_ready = entry_state[issue_index] == GRANTED ? follow != tail && entry_inside[follow_index]
                                                              && entry_state[follow_index] == QUEUED
                                                            : issue_open && entry_inside[issue_index]
                                                              && entry_state[issue_index] == QUEUED;
  assign write_following = write_in_flight && (wait_pick_valid || (issue_open && follow_ready && wait_free));

  always_comb begin
    write_waiting = 1'b0;
    for (int i = 0; i < WAITS; i++) begin
      if (wait_state[i] == WAITING) begin
        write_waiting = 1'b1;
      end
    end
  end

  // write-out arbiter
  // The output register loads only while empty, so mc_wr_ready reaches no
  // more than the valid flop. A write-back reads staging one edge ahead.
  logic         send_main;
  logic         send_wait;
  logic [1:0]   send_slot;
  logic         send_ready;
  logic         output_free;
  logic         writeback_ok;
  logic         demand_load;
  logic         load_main;
  logic         load_wait;
  logic         writeback_loading;
  logic         writeback_turn;
  logic         output_writeback;
  logic         output_wrap;
  logic         accepted;
  logic         accepted_writeback;
  logic         accepted_wrap;
  logic         accepted_demand;
  logic         output_clk;

  always_comb begin
    send_wait = 1'b0;
    send_slot = 2'd0;
    for (int i = WAITS - 1; i >= 0; i--) begin
      if (wait_state[i] == READY && !wait_held_back[i]) begin
        send_wait = 1'b1;
        send_slot = 2'(i);
      end
    end
  end

  assign send_main = head_open && entry_state[head_index] == READY;
  assign send_ready = send_main || send_wait;
  assign output_free = !mc_wr_valid && !writeback_loading;
  assign writeback_ok = writeback_request && !staging_busy;
  assign writeback_grant = output_free && writeback_ok && (!send_ready || writeback_turn);
  assign demand_load = output_free && send_ready && !writeback_grant;
  assign load_main = demand_load && send_main;
  assign load_wait = demand_load && !send_main;
  assign output_demand = mc_wr_valid && !output_writeback;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_wr_valid <= 1'b0;
      writeback_loading <= 1'b0;
      writeback_turn <= 1'b0;
      accepted <= 1'b0;
    end else begin
      mc_wr_valid <= demand_load || writeback_loading || (mc_wr_valid && !mc_wr_ready);
      writeback_loading <= writeback_grant;
      if (send_ready && writeback_ok && output_free) begin
        writeback_turn <= !writeback_turn;
      end
      accepted <= mc_wr_valid && mc_wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_load || writeback_loading) begin
      output_writeback <= writeback_loading;
      output_wrap <= load_main ? entry_wrap[head_index] : wait_wrap[send_slot];
    end
    accepted_writeback <= output_writeback;
    accepted_wrap <= output_wrap;
  end

  mie_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (demand_load || writeback_loading || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (writeback_loading) begin
      mc_wr_addr <= writeback_addr;
      mc_wr_data <= staging_data;
      mc_wr_ecc <= writeback_ecc;
    end else if (load_main) begin
      mc_wr_addr <= entry_addr[head_index];
      mc_wr_data <= entry_data[head_index];
      mc_wr_ecc <= {entry_counter[head_index], entry_tag[head_index]};
    end else begin
      mc_wr_addr <= wait_addr[send_slot];
      mc_wr_data <= wait_data[send_slot];
      mc_wr_ecc <= {wait_counter[send_slot], wait_tag[send_slot]};
    end
  end

  // The acceptance reaches the refresh pointers one edge late, so a read
  // returned at the edge of a write-back's acceptance still counts as before it.
  assign accepted_demand = accepted && !accepted_writeback;
  assign writeback_accept = accepted && accepted_writeback;
  assign wrap_accept = accepted_demand && accepted_wrap;

  // queue state
  // A discarded write leaves only after the write ahead of it in the output
  // stage has had its done pulse, so the pulses keep the order of ee_wr. A
  // discarded write from the wait buffer has no such order to keep.
  logic       discard_leave;
  logic       moved_leave;
  logic       wait_discard;
  logic [1:0] wait_discard_slot;
  logic       wait_discard_leave;

  always_comb begin
    wait_discard = 1'b0;
    wait_discard_slot = 2'd0;
    for (int i = WAITS - 1; i >= 0; i--) begin
      if (wait_state[i] == DISCARDED) begin
        wait_discard = 1'b1;
        wait_discard_slot = 2'(i);
      end
    end
  end

  assign discard_leave = head_open && entry_state[head_index] == DISCARDED && !output_demand && !accepted_demand;
  assign moved_leave = head_open && entry_state[head_index] == MOVED;
  assign wait_discard_leave = wait_discard && !discard_leave && !accepted_demand;
  assign leave = load_main || discard_leave || moved_leave;
  assign occupancy_next = occupancy + 3'(input_valid) - 3'(leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      issue <= '0;
      head <= '0;
      occupancy <= '0;
      entry_wrap <= '0;
      ee_wr_ready <= 1'b0;
      ee_wr_done <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= FREE;
      end
    end else begin
      occupancy <= occupancy_next;
      ee_wr_ready <= enable && key_valid && occupancy_next + 3'(ee_wr_ready) <= 3'(ENTRIES - 1);
      ee_wr_done <= discard_leave || accepted_demand || wait_discard_leave;

      if (write_grant && !write_index[2]) begin
        entry_state[issue_index] <= GRANTED;
      end

      if (modify_main) begin
        if (hold) begin
          entry_state[modify_slot] <= MOVED;
        end else if (discard) begin
          entry_state[modify_slot] <= DISCARDED;
        end else begin
          entry_state[modify_slot] <= TAGGING;
          entry_wrap[modify_slot] <= wraps;
        end
      end

      if (modify_main || issue_skip) begin
        issue <= issue + 3'd1;
      end

      if (tag_main) begin
        entry_state[tag_slot] <= READY;
      end

      // A full queue frees its oldest entry and fills the same one at one
      // edge, so the fill comes last.
      if (leave) begin
        entry_state[head_index] <= FREE;
        head <= head + 3'd1;
      end

      if (input_valid) begin
        tail <= tail + 3'd1;
        entry_state[tail_index] <= input_inside ? QUEUED : READY;
        entry_wrap[tail_index] <= 1'b0;
      end
    end
  end

  // wait buffer state
  // A new entry is later than every entry in use, and no entry in use is
  // later than it.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_wrap <= '0;
      for (int i = 0; i < WAITS; i++) begin
        wait_state[i] <= FREE;
        wait_reason[i] <= WAIT_NEW;
        wait_earlier[i] <= '0;
      end
    end else begin
      if (write_grant && write_index[2]) begin
        wait_state[write_index[1:0]] <= GRANTED;
      end

      if (move) begin
        wait_state[wait_free_slot] <= WAITING;
        wait_reason[wait_free_slot] <= hold_reason;
        wait_wrap[wait_free_slot] <= 1'b0;
        wait_earlier[wait_free_slot] <= wait_busy;
        for (int i = 0; i < WAITS; i++) begin
          wait_earlier[i][wait_free_slot] <= 1'b0;
        end
      end

      if (modify_wait) begin
        if (hold) begin
          wait_state[modify_slot] <= WAITING;
          wait_reason[modify_slot] <= hold_reason;
        end else if (discard) begin
          wait_state[modify_slot] <= DISCARDED;
        end else begin
          wait_state[modify_slot] <= TAGGING;
          wait_wrap[modify_slot] <= wraps;
        end
      end

      if (tag_wait) begin
        wait_state[tag_slot] <= READY;
      end

      if (load_wait) begin
        wait_state[send_slot] <= FREE;
      end

      if (wait_discard_leave) begin
        wait_state[wait_discard_slot] <= FREE;
      end
    end
  end

  // The output register still holds an accepted write in the cycle after its
  // acceptance, since it loads only once empty.
  logic done_clk;

  mie_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (discard_leave || accepted_demand || wait_discard_leave || rst),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    ee_wr_done_addr <= accepted_demand ? mc_wr_addr : discard_leave ? entry_addr[head_index]
                     : wait_addr[wait_discard_slot];
  end

  assign busy = input_valid || occupancy != 3'd0 || |wait_busy || mc_wr_valid || writeback_loading || accepted;

  decision_at_issue: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !modify_main || modify_slot == issue_index)
    else $error("mie_write_path: decided write is not at the issue point");
  tag_for_tagging_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tag_now || (tag_meta[2] ? wait_state[tag_slot] == TAGGING : entry_state[tag_slot] == TAGGING))
    else $error("mie_write_path: tag for a write that is not in flight");
  move_finds_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !move || wait_free)
    else $error("mie_write_path: a waiting write found the wait buffer full");

endmodule
