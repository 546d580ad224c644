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
  output logic [1:0]   write_index,
  output logic [10:0]  write_region,
  output logic [13:0]  write_line,
  input  logic         write_grant,
  output logic         write_waiting,
  output logic         write_following,
  input  logic         modify_valid,
  input  logic [1:0]   modify_index,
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

  typedef enum logic [2:0] {
    FREE,
    QUEUED,
    GRANTED,
    WAITING,
    TAGGING,
    READY,
    DISCARDED
  } entry_state_t;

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

  // data queue
  // A write leaves its entry when the output register takes it, and the output
  // stage then gives its done pulse, so the queue holds no copy of a line that
  // waits for the controller.
  entry_state_t [ENTRIES-1:0] entry_state;
  logic [ENTRIES-1:0] entry_wrap;
  logic [511:0]       entry_data [ENTRIES];
  logic [29:0]        entry_addr [ENTRIES];
  logic [7:0]         entry_counter [ENTRIES];
  logic [55:0]        entry_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_inside;
  logic [ENTRIES-1:0] entry_blocking;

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
  logic               tag_now;
  logic [1:0]         tag_index;
  logic               leave;

  // The pointers carry a wrap bit, so a full queue is not taken for an empty one.
  assign tail_index = tail[1:0];
  assign issue_index = issue[1:0];
  assign head_index = head[1:0];
  assign issue_open = issue != tail;
  assign head_open = head != tail;
  assign tag_now = tag_valid && tag_meta[7:6] == META_WRITE;
  assign tag_index = tag_meta[1:0];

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
    assign decide = modify_absorb && modify_index == 2'(i);
    assign tag_fill = tag_now && tag_index == 2'(i);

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
  end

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
  logic        wait_new;
  logic        wait_end;
  logic        discard;
  logic        hold;

  assign write_epoch = entry_tag[modify_index][23:0];
  assign write_ctr = entry_counter[modify_index];
  assign epoch_ahead = write_epoch > expected_epoch;
  assign epoch_same = write_epoch == expected_epoch;
  assign wraps = epoch_same && write_ctr == 8'hFF;
  assign exhausted = wraps && expected_epoch == 24'hFFFFFF;

  always_comb begin
    wait_new = 1'b0;
    wait_end = 1'b0;
    discard = 1'b0;
    modify_fault_kind = 3'd0;
    if (line_window) begin
      wait_new = 1'b1;
    end else if (epoch_ahead) begin
      discard = 1'b1;
      modify_fault_kind = 3'd5;
    end else if (wraps && line_held && !line_new) begin
      wait_new = 1'b1;
    end else if (wraps && refresh_running) begin
      wait_end = 1'b1;
    end else if (exhausted) begin
      discard = 1'b1;
      modify_fault_kind = 3'd4;
    end
  end

  assign hold = wait_new || wait_end;
  assign modify_absorb = modify_valid && !hold && !discard;
  assign modify_fault = modify_valid && discard;
  assign modify_wrap = modify_absorb && wraps;
  assign modify_counter = wraps ? 8'd0 : epoch_same ? write_ctr + 8'd1 : 8'd1;
  assign modify_epoch = wraps ? expected_epoch + 24'd1 : expected_epoch;
  assign count_table = modify_absorb && !wraps && !line_held;
  assign count_old = modify_absorb && !wraps && line_held && !line_new;
  assign count_new = modify_absorb && !wraps && line_held && line_new;
  assign modify_data = entry_data[modify_index];
  assign modify_addr = entry_addr[modify_index];

  // waiting write
  // It stays at the issue point and is tried again when its line has become
  // new or the refresh has ended.
  logic wait_reason_end;
  logic retry_ok;
  logic waiting_next;
  logic head_new;

  mie_refresh_window u_head_window (
    .running       (refresh_running),
    .region        (refresh_region),
    .first_line    (first_line),
    .wrapping      (wrapping),
    .wrap_line     (wrap_line),
    .wrap_new      (wrap_new),
    .new_count     (new_count),
    .request_count (request_count),
    .line_region   (entry_addr[issue_index][24:14]),
    .line          (entry_addr[issue_index][13:0]),
    .in_region     (),
    .line_new      (head_new),
    .line_window   ()
  );

  assign waiting_next = modify_valid ? hold : write_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_waiting <= 1'b0;
      wait_reason_end <= 1'b0;
      retry_ok <= 1'b0;
    end else begin
      write_waiting <= waiting_next;
      if (modify_valid) begin
        wait_reason_end <= wait_end;
      end
      retry_ok <= waiting_next && !write_grant && !modify_valid
               && (!refresh_running || (!wait_reason_end && head_new));
    end
  end

  // issue to the slot arbiter in arrival order
  logic       issue_skip;
  logic [2:0] follow;
  logic [1:0] follow_index;

  assign write_request = issue_open && entry_inside[issue_index]
                      && (entry_state[issue_index] == QUEUED || (entry_state[issue_index] == WAITING && retry_ok));
  assign write_index = issue_index;
  assign write_region = entry_addr[issue_index][24:14];
  assign write_line = entry_addr[issue_index][13:0];
  assign issue_skip = issue_open && !entry_inside[issue_index];

  // a write queued behind one that has not yet left its modify stage
  assign follow = issue + 3'd1;
  assign follow_index = follow[1:0];
  assign write_following = issue_open && entry_state[issue_index] == GRANTED && follow != tail
                        && entry_inside[follow_index] && entry_state[follow_index] == QUEUED;

  // write-out arbiter
  // The output register loads only while empty, so mc_wr_ready reaches no
  // more than the valid flop. A write-back reads staging one edge ahead.
  logic         send_ready;
  logic         output_free;
  logic         writeback_ok;
  logic         demand_load;
  logic         writeback_loading;
  logic         writeback_turn;
  logic         output_writeback;
  logic         output_wrap;
  logic         accepted;
  logic         accepted_writeback;
  logic         accepted_wrap;
  logic         accepted_demand;
  logic         output_clk;

  assign send_ready = head_open && entry_state[head_index] == READY;
  assign output_free = !mc_wr_valid && !writeback_loading;
  assign writeback_ok = writeback_request && !staging_busy;
  assign writeback_grant = output_free && writeback_ok && (!send_ready || writeback_turn);
  assign demand_load = output_free && send_ready && !writeback_grant;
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
      output_wrap <= entry_wrap[head_index];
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
    end else begin
      mc_wr_addr <= entry_addr[head_index];
      mc_wr_data <= entry_data[head_index];
      mc_wr_ecc <= {entry_counter[head_index], entry_tag[head_index]};
    end
  end

  // The acceptance reaches the refresh pointers one edge late, so a read
  // returned at the edge of a write-back's acceptance still counts as before it.
  assign accepted_demand = accepted && !accepted_writeback;
  assign writeback_accept = accepted && accepted_writeback;
  assign wrap_accept = accepted_demand && accepted_wrap;

  // queue state
  // A discarded write leaves only after the write ahead of it in the output
  // stage has had its done pulse, so the pulses keep the order of ee_wr.
  logic discard_leave;

  assign discard_leave = head_open && entry_state[head_index] == DISCARDED && !output_demand && !accepted_demand;
  assign leave = demand_load || discard_leave;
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
      ee_wr_ready <= enable && key_valid && !waiting_next && occupancy_next + 3'(ee_wr_ready) <= 3'(ENTRIES - 1);
      ee_wr_done <= discard_leave || accepted_demand;

      if (write_grant) begin
        entry_state[issue_index] <= GRANTED;
      end

      if (modify_valid) begin
        if (hold) begin
          entry_state[modify_index] <= WAITING;
        end else if (discard) begin
          entry_state[modify_index] <= DISCARDED;
        end else begin
          entry_state[modify_index] <= TAGGING;
          entry_wrap[modify_index] <= wraps;
        end
      end

      if ((modify_valid && !hold) || issue_skip) begin
        issue <= issue + 3'd1;
      end

      if (tag_now) begin
        entry_state[tag_index] <= READY;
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

  // The output register still holds an accepted write in the cycle after its
  // acceptance, since it loads only once empty.
  logic done_clk;

  mie_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (discard_leave || accepted_demand || rst),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    ee_wr_done_addr <= accepted_demand ? mc_wr_addr : entry_addr[head_index];
  end

  assign busy = input_valid || occupancy != 3'd0 || mc_wr_valid || writeback_loading || accepted;

  decision_at_issue: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !modify_valid || modify_index == issue_index)
    else $error("mie_write_path: decided write is not at the issue point");
  tag_for_tagging_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tag_now || entry_state[tag_index] == TAGGING)
    else $error("mie_write_path: tag for a write that is not in flight");

endmodule
