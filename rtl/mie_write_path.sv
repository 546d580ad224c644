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
  localparam int ENTRIES = 8;

  typedef enum logic [2:0] {
    FREE,
    QUEUED,
    GRANTED,
    WAITING,
    TAGGING,
    READY,
    SENT,
    COMPLETE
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
  entry_state_t [ENTRIES-1:0] entry_state;
  logic [ENTRIES-1:0] entry_wrap;
  logic [ENTRIES-1:0][7:0] entry_counter;
  logic [511:0]       entry_data [ENTRIES];
  logic [29:0]        entry_addr [ENTRIES];
  logic [7:0]         entry_ctr [ENTRIES];
  logic [23:0]        entry_epoch [ENTRIES];
  logic [ENTRIES-1:0] entry_inside;
  logic [55:0]        entry_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_blocking;

  logic [3:0]         tail;
  logic [3:0]         issue;
  logic [3:0]         send;
  logic [3:0]         done;
  logic [2:0]         tail_index;
  logic [2:0]         issue_index;
  logic [2:0]         send_index;
  logic [2:0]         done_index;
  logic               issue_open;
  logic               send_open;
  logic               done_open;
  logic [3:0]         occupancy;
  logic [3:0]         occupancy_next;
  logic               tag_now;
  logic [2:0]         tag_index;

  // The pointers carry a wrap bit, so a full queue is not taken for an empty one.
  assign tail_index = tail[2:0];
  assign issue_index = issue[2:0];
  assign send_index = send[2:0];
  assign done_index = done[2:0];
  assign issue_open = issue != tail;
  assign send_open = send != tail;
  assign done_open = done != tail;
  assign tag_now = tag_valid && tag_meta[7:6] == META_WRITE;
  assign tag_index = tag_meta[2:0];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         fill;
    logic         tag_fill;
    logic         line_clk;
    logic         tag_clk;
    logic [511:0] data;
    logic [29:0]  addr;
    logic [7:0]   ctr;
    logic [23:0]  epoch;
    logic         window_hit;
    logic [55:0]  line_tag;

    assign fill = input_valid && tail_index == 3'(i);
    assign tag_fill = tag_now && tag_index == 3'(i);

    mie_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (fill || rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= input_data;
      addr <= input_addr;
      ctr <= input_ctr;
      epoch <= input_epoch;
      window_hit <= input_inside;
    end

    mie_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (fill || tag_fill || rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag <= fill ? 56'd0 : tag;
    end

    assign entry_data[i] = data;
    assign entry_addr[i] = addr;
    assign entry_ctr[i] = ctr;
    assign entry_epoch[i] = epoch;
    assign entry_inside[i] = window_hit;
    assign entry_tag[i] = line_tag;

    // A tagged write holds back the refresh request of its line until the
    // controller has accepted it. A waiting write does not, since the sweep
    // must pass its line before it can go on.
    assign entry_blocking[i] = window_hit && (entry_state[i] == GRANTED || entry_state[i] == TAGGING
                                           || entry_state[i] == READY || entry_state[i] == SENT);
  end

  // refresh request probe
  logic probe_match;

  always_comb begin
    probe_match = 1'b0;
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

  assign write_epoch = entry_epoch[modify_index];
  assign write_ctr = entry_ctr[modify_index];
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
  logic issue_skip;

  assign write_request = issue_open && entry_inside[issue_index]
                      && (entry_state[issue_index] == QUEUED || (entry_state[issue_index] == WAITING && retry_ok));
  assign write_index = issue_index;
  assign write_region = entry_addr[issue_index][24:14];
  assign write_line = entry_addr[issue_index][13:0];
  assign issue_skip = issue_open && !entry_inside[issue_index];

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
  logic [2:0]   output_index;
  logic         accepted;
  logic         accepted_writeback;
  logic         accepted_wrap;
  logic [2:0]   accepted_index;
  logic         output_clk;
  logic         done_now;

  assign send_ready = send_open && entry_state[send_index] == READY;
  assign output_free = !mc_wr_valid && !writeback_loading;
  assign writeback_ok = writeback_request && !staging_busy;
  assign writeback_grant = output_free && writeback_ok && (!send_ready || writeback_turn);
  assign demand_load = output_free && send_ready && !writeback_grant;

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
      output_wrap <= entry_wrap[send_index];
      output_index <= send_index;
    end
    accepted_writeback <= output_writeback;
    accepted_wrap <= output_wrap;
    accepted_index <= output_index;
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
      mc_wr_addr <= entry_addr[send_index];
      mc_wr_data <= entry_data[send_index];
      mc_wr_ecc <= {entry_counter[send_index], entry_tag[send_index]};
    end
  end

  // The acceptance reaches the refresh pointers one edge late, so a read
  // returned at the edge of a write-back's acceptance still counts as before it.
  assign writeback_accept = accepted && accepted_writeback;
  assign wrap_accept = accepted && !accepted_writeback && accepted_wrap;

  // queue state
  assign done_now = done_open && entry_state[done_index] == COMPLETE;
  assign occupancy_next = occupancy + 4'(input_valid) - 4'(done_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      issue <= '0;
      send <= '0;
      done <= '0;
      occupancy <= '0;
      entry_wrap <= '0;
      ee_wr_ready <= 1'b0;
      ee_wr_done <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= FREE;
        entry_counter[i] <= '0;
      end
    end else begin
      occupancy <= occupancy_next;
      ee_wr_ready <= enable && key_valid && !waiting_next && occupancy_next + 4'(ee_wr_ready) <= 4'(ENTRIES - 1);
      ee_wr_done <= done_now;

      if (write_grant) begin
        entry_state[issue_index] <= GRANTED;
      end

      if (modify_valid) begin
        if (hold) begin
          entry_state[modify_index] <= WAITING;
        end else if (discard) begin
          entry_state[modify_index] <= COMPLETE;
        end else begin
          entry_state[modify_index] <= TAGGING;
          entry_counter[modify_index] <= modify_counter;
          entry_wrap[modify_index] <= wraps;
        end
      end

      if ((modify_valid && !hold) || issue_skip) begin
        issue <= issue + 4'd1;
      end

      if (tag_now) begin
        entry_state[tag_index] <= READY;
      end

      if (demand_load) begin
        entry_state[send_index] <= SENT;
        send <= send + 4'd1;
      end else if (send_open && entry_state[send_index] == COMPLETE) begin
        send <= send + 4'd1;
      end

      if (accepted && !accepted_writeback) begin
        entry_state[accepted_index] <= COMPLETE;
      end

      // A full queue frees its oldest entry and fills the same one at one
      // edge, so the fill comes last.
      if (done_now) begin
        entry_state[done_index] <= FREE;
        done <= done + 4'd1;
      end

      if (input_valid) begin
        tail <= tail + 4'd1;
        entry_state[tail_index] <= input_inside ? QUEUED : READY;
        entry_counter[tail_index] <= '0;
        entry_wrap[tail_index] <= 1'b0;
      end
    end
  end

  logic done_clk;

  mie_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_now || rst),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    ee_wr_done_addr <= entry_addr[done_index];
  end

  assign busy = input_valid || occupancy != 4'd0 || mc_wr_valid || writeback_loading;

  decision_at_issue: assert property (@(posedge clk) disable iff (rst)
    !modify_valid || modify_index == issue_index)
    else $error("mie_write_path: decided write is not at the issue point");
  tag_for_tagging_write: assert property (@(posedge clk) disable iff (rst)
    !tag_now || entry_state[tag_index] == TAGGING)
    else $error("mie_write_path: tag for a write that is not in flight");

endmodule
