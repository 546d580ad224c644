`timescale 1ns / 1ps

module datapath_tb #(
  parameter int ENGINE_ROUNDS = 3,
  parameter bit REAL_KEYS = 1'b0
);

  localparam int CYCLES_PER_LINE = 12 / ENGINE_ROUNDS;
  localparam int LATENCY_LIMIT = ENGINE_ROUNDS == 3 ? 15 : 2 * CYCLES_PER_LINE + 6;
  localparam logic [4:0] BASE = 5'd9;
  localparam int REGION_LINES = 16384;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.588 clk_core = !clk_core;
  always #5 clk_ring = !clk_ring;

  // ports
  logic         mc_rd_valid = 1'b0;
  logic         mc_rd_ready;
  logic [29:0]  mc_rd_addr = '0;
  logic [511:0] mc_rd_data = '0;
  logic [63:0]  mc_rd_ecc = '0;
  logic [7:0]   mc_rd_tag = '0;
  logic         mc_rd_refresh = 1'b0;
  logic         mc_wr_valid;
  logic         mc_wr_ready = 1'b0;
  logic [29:0]  mc_wr_addr;
  logic [511:0] mc_wr_data;
  logic [63:0]  mc_wr_ecc;
  logic         mc_rf_valid;
  logic         mc_rf_ready = 1'b0;
  logic [29:0]  mc_rf_addr;
  logic [5:0]   mc_rf_tag;
  logic         ee_wr_valid = 1'b0;
  logic         ee_wr_ready;
  logic [29:0]  ee_wr_addr = '0;
  logic [511:0] ee_wr_data = '0;
  logic [7:0]   ee_wr_ctr = '0;
  logic [23:0]  ee_wr_epoch = '0;
  logic         ee_wr_done;
  logic [29:0]  ee_wr_done_addr;
  logic         ee_rd_valid;
  logic         ee_rd_ready = 1'b0;
  logic [29:0]  ee_rd_addr;
  logic [511:0] ee_rd_data;
  logic [7:0]   ee_rd_ctr;
  logic [23:0]  ee_rd_epoch;
  logic [7:0]   ee_rd_tag;
  logic [1:0]   ee_rd_status;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         irq_fault;
  logic [15:0]  scan_out;

  mie #(
    .ROUNDS_PER_PASS (ENGINE_ROUNDS)
  ) u_dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .mc_rd_valid     (mc_rd_valid),
    .mc_rd_ready     (mc_rd_ready),
    .mc_rd_addr      (mc_rd_addr),
    .mc_rd_data      (mc_rd_data),
    .mc_rd_ecc       (mc_rd_ecc),
    .mc_rd_tag       (mc_rd_tag),
    .mc_rd_refresh   (mc_rd_refresh),
    .mc_wr_valid     (mc_wr_valid),
    .mc_wr_ready     (mc_wr_ready),
    .mc_wr_addr      (mc_wr_addr),
    .mc_wr_data      (mc_wr_data),
    .mc_wr_ecc       (mc_wr_ecc),
    .mc_rf_valid     (mc_rf_valid),
    .mc_rf_ready     (mc_rf_ready),
    .mc_rf_addr      (mc_rf_addr),
    .mc_rf_tag       (mc_rf_tag),
    .ee_wr_valid     (ee_wr_valid),
    .ee_wr_ready     (ee_wr_ready),
    .ee_wr_addr      (ee_wr_addr),
    .ee_wr_data      (ee_wr_data),
    .ee_wr_ctr       (ee_wr_ctr),
    .ee_wr_epoch     (ee_wr_epoch),
    .ee_wr_done      (ee_wr_done),
    .ee_wr_done_addr (ee_wr_done_addr),
    .ee_rd_valid     (ee_rd_valid),
    .ee_rd_ready     (ee_rd_ready),
    .ee_rd_addr      (ee_rd_addr),
    .ee_rd_data      (ee_rd_data),
    .ee_rd_ctr       (ee_rd_ctr),
    .ee_rd_epoch     (ee_rd_epoch),
    .ee_rd_tag       (ee_rd_tag),
    .ee_rd_status    (ee_rd_status),
    .ring_in_data    (16'd0),
    .ring_in_frame   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .ring_node_id    (5'd0),
    .irq_fault       (irq_fault),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // checking
  string  test_name;
  int     errors = 0;
  longint cycle = 0;
  int     expected_faults = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [29:0] line_address(input int region, input int line);
    return {BASE, 11'(region), 14'(line)};
  endfunction

  function automatic bit inside_window(input logic [29:0] addr);
    return addr[29:25] == BASE;
  endfunction

  // controller model
  // Every read takes the line as it is at acceptance, and a write of a line
  // waits while a read of it accepted earlier is still to be returned.
  typedef struct {
    logic [29:0]  addr;
    logic [7:0]   tag;
    bit           refresh;
    logic [575:0] line;
    longint       due;
  } pending_t;

  typedef struct {
    logic [29:0]  addr;
    logic [7:0]   tag;
    logic [575:0] line;
    longint       accepted;
  } returned_t;

  logic [575:0] memory [logic [29:0]];
  pending_t     pending [$];
  returned_t    returned [$];
  int           read_latency_max = 30;
  int           read_rate = 100;
  int           write_ready_rate = 100;
  bit           write_ready_held = 1'b0;
  int           request_ready_rate = 100;
  int           output_ready_rate = 100;
  bit           return_active = 1'b0;
  logic [29:0]  return_addr = '0;
  longint       demand_returns = 0;
  longint       refresh_returns = 0;
  longint       refresh_requests = 0;
  longint       writebacks_seen = 0;
  longint       refresh_ops = 0;
  longint       refresh_cancels = 0;
  int           cancel_run = 0;
  int           cancel_run_max = 0;

  // The refresh may take a slot only after three demand grants while a line
  // waits for one. A write queued behind one that waits for its line waits for
  // that write and not for a slot. Write queue states are 1 queued, 2 granted
  // and 3 waiting.
  int     demand_since_refresh = 3;
  longint share_violations = 0;

  function automatic bit demand_waits();
    logic [2:0] index;
    if (u_dut.read_request === 1'b1 || u_dut.write_request === 1'b1) begin
      return 1'b1;
    end
    index = u_dut.u_write_path.issue;
    if (index == u_dut.u_write_path.tail || u_dut.u_write_path.entry_state[index[1:0]] != 3'd2) begin
      return 1'b0;
    end
    index++;
    while (index != u_dut.u_write_path.tail) begin
      if (u_dut.u_write_path.entry_state[index[1:0]] == 3'd1) begin
        return 1'b1;
      end
      index++;
    end
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (u_dut.rst_core !== 1'b0) begin
      demand_since_refresh = 3;
    end else if (u_dut.op_grant === 1'b1 || u_dut.start_grant === 1'b1) begin
      if (demand_since_refresh < 3 && demand_waits()) begin
        share_violations++;
        fail($sformatf("refresh granted a slot after %0d demand grants while demand waited", demand_since_refresh));
      end
      demand_since_refresh = 0;
    end else if (u_dut.read_grant === 1'b1 || u_dut.write_grant === 1'b1) begin
      demand_since_refresh++;
    end
  end

  // refresh ops granted, those that lost the staging port to a return, and
  // the longest run of cancels between two refresh absorbs
  always @(posedge clk_core) begin
    refresh_ops += longint'(u_dut.op_grant === 1'b1);
    refresh_cancels += longint'(u_dut.op_cancel === 1'b1);
    if (u_dut.op_cancel === 1'b1) begin
      cancel_run++;
      cancel_run_max = cancel_run > cancel_run_max ? cancel_run : cancel_run_max;
    end else if (u_dut.absorb_valid === 1'b1 && u_dut.absorb_meta[7]) begin
      cancel_run = 0;
    end
  end

  function automatic logic [575:0] memory_line(input logic [29:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return '0;
  endfunction

  function automatic bit read_pending(input logic [29:0] addr);
    if (return_active && return_addr == addr) begin
      return 1'b1;
    end
    foreach (pending[i]) begin
      if (pending[i].addr == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // encryption engine model
  typedef enum int {
    LINE_IDLE,
    LINE_READING,
    LINE_HOLDING,
    LINE_WRITING
  } line_phase_t;

  typedef struct {
    logic [29:0] addr;
    line_phase_t phase;
    logic [7:0]  ctr;
    logic [23:0] epoch;
    bit          written;
    bit          known;
    bit          read_once;
    bit          forbidden;
  } ee_line_t;

  ee_line_t    lines [$];
  int          line_of [logic [29:0]];
  logic [29:0] write_order [$];
  logic [7:0]  next_read_tag = '0;
  int          read_issue_rate = 0;
  int          read_limit = 0;
  int          reads_outstanding = 0;
  int          write_issue_rate = 0;
  bit          write_active = 1'b0;
  int          write_pick = -1;
  int          target_line = -1;
  int          target_limit = -1;
  longint      demand_reads_done = 0;
  longint      demand_writes_done = 0;
  longint      first_completion = -1;
  longint      last_completion = -1;
  int          mismatches_expected [logic [29:0]];

  function automatic void add_line(input logic [29:0] addr);
    ee_line_t entry;
    if (line_of.exists(addr)) begin
      return;
    end
    entry.addr = addr;
    entry.phase = LINE_IDLE;
    entry.ctr = '0;
    entry.epoch = '0;
    entry.written = 1'b0;
    entry.known = 1'b1;
    entry.read_once = 1'b0;
    entry.forbidden = 1'b0;
    line_of[addr] = lines.size();
    lines.push_back(entry);
  endfunction

  function automatic void issue_read(input int index);
    pending_t request;
    request.addr = lines[index].addr;
    request.tag = next_read_tag;
    request.refresh = 1'b0;
    request.line = memory_line(lines[index].addr);
    request.due = cycle + longint'($urandom_range(read_latency_max));
    next_read_tag++;
    reads_outstanding++;
    pending.push_back(request);
    lines[index].phase = LINE_READING;
  endfunction

  // A line may be written once for each read of it, or once after the commit
  // before its first read, and only a line already written may be read.
  int counter_limit = 256;

  function automatic bit may_write(input int index);
    return !lines[index].forbidden && lines[index].known && 32'(lines[index].ctr) < counter_limit
        && (lines[index].phase == LINE_IDLE || lines[index].phase == LINE_HOLDING);
  endfunction

  function automatic bit may_read(input int index);
    return !lines[index].forbidden && lines[index].written
        && (lines[index].phase == LINE_IDLE || lines[index].phase == LINE_HOLDING);
  endfunction

  function automatic int pick_line(input bit for_write);
    int start;
    start = $urandom_range(lines.size() - 1);
    for (int k = 0; k < lines.size(); k++) begin
      int index;
      index = (start + k) % lines.size();
      if (for_write ? may_write(index) : may_read(index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // one clocked process drives every input and checks every output
  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    if (!rst_core_n) begin
      return_active = 1'b0;
      write_active = 1'b0;
      mc_rd_valid <= 1'b0;
      ee_wr_valid <= 1'b0;
    end else begin
      // writes to the controller, ahead of reads accepted at the same edge
      if (mc_wr_valid && mc_wr_ready) begin
        if (read_pending(mc_wr_addr)) begin
          fail($sformatf("bench accepted a write of %h with a read pending", mc_wr_addr));
        end
        memory[mc_wr_addr] = {mc_wr_ecc, mc_wr_data};
        if (!line_of.exists(mc_wr_addr) || lines[line_of[mc_wr_addr]].phase != LINE_WRITING) begin
          writebacks_seen++;
        end
      end

      // read returns
      if (mc_rd_valid && mc_rd_ready) begin
        if (!mc_rd_refresh) begin
          returned_t entry;
          entry.addr = mc_rd_addr;
          entry.tag = mc_rd_tag;
          entry.line = {mc_rd_ecc, mc_rd_data};
          entry.accepted = cycle;
          returned.push_back(entry);
          demand_returns++;
        end else begin
          refresh_returns++;
        end
        return_active = 1'b0;
      end
      if (!return_active) begin
        int candidates [$];
        candidates.delete();
        foreach (pending[i]) begin
          if (pending[i].due <= cycle) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() != 0 && chance(read_rate)) begin
          int chosen;
          chosen = candidates[$urandom_range(candidates.size() - 1)];
          mc_rd_valid <= 1'b1;
          mc_rd_addr <= pending[chosen].addr;
          mc_rd_data <= pending[chosen].line[511:0];
          mc_rd_ecc <= pending[chosen].line[575:512];
          mc_rd_tag <= pending[chosen].tag;
          mc_rd_refresh <= pending[chosen].refresh;
          return_addr = pending[chosen].addr;
          pending.delete(chosen);
          return_active = 1'b1;
        end else begin
          mc_rd_valid <= 1'b0;
        end
      end

      // refresh requests
      if (mc_rf_valid && mc_rf_ready) begin
        pending_t request;
        if (!inside_window(mc_rf_addr) || mc_rf_addr[24:14] != u_dut.refresh_region) begin
          fail($sformatf("refresh request of %h outside the refreshing region", mc_rf_addr));
        end
        if (mc_wr_valid && mc_wr_addr == mc_rf_addr) begin
          fail($sformatf("refresh request of %h while the controller has not yet taken its write", mc_rf_addr));
        end
        request.addr = mc_rf_addr;
        request.tag = {2'b00, mc_rf_tag};
        request.refresh = 1'b1;
        request.line = memory_line(mc_rf_addr);
        request.due = cycle + longint'($urandom_range(read_latency_max));
        pending.push_back(request);
        refresh_requests++;
      end
      mc_rf_ready <= chance(request_ready_rate);

      // verified reads
      if (ee_rd_valid && ee_rd_ready) begin
        returned_t   entry;
        logic [1:0]  status;
        logic [29:0] addr;
        if (returned.size() == 0) begin
          fail("ee_rd transfer without a return");
        end else begin
          entry = returned.pop_front();
          addr = entry.addr;
          status = !inside_window(addr) ? 2'd2 : mismatches_expected.exists(addr) ? 2'd1 : 2'd0;
          if (ee_rd_addr != addr || ee_rd_tag != entry.tag) begin
            fail($sformatf("ee_rd out of order: %h tag %h, expected %h tag %h", ee_rd_addr, ee_rd_tag, addr, entry.tag));
          end
          if (ee_rd_status != status) begin
            fail($sformatf("ee_rd %h status %0d, expected %0d (ctr %0d epoch %0d)", addr, ee_rd_status, status,
                           ee_rd_ctr, ee_rd_epoch));
          end
          if (ee_rd_data != (ee_rd_status == 2'd1 ? 512'd0 : entry.line[511:0])) begin
            fail($sformatf("ee_rd %h data wrong for status %0d", addr, ee_rd_status));
          end
          if (ee_rd_ctr != (status == 2'd2 ? 8'd0 : entry.line[575:568])) begin
            fail($sformatf("ee_rd %h counter %0d, stored %0d", addr, ee_rd_ctr, entry.line[575:568]));
          end
          if (status == 2'd2 && ee_rd_epoch != 24'd0) begin
            fail($sformatf("ee_rd %h outside the window with epoch %0d", addr, ee_rd_epoch));
          end
          if (line_of.exists(addr)) begin
            int index;
            index = line_of[addr];
            if (status == 2'd0 && lines[index].read_once) begin
              bit same_epoch;
              same_epoch = ee_rd_epoch == lines[index].epoch;
              if (same_epoch && ee_rd_ctr != lines[index].ctr + 8'd1 && ee_rd_ctr != lines[index].ctr) begin
                fail($sformatf("line %h counter %0d after %0d in epoch %0d", addr, ee_rd_ctr, lines[index].ctr,
                               ee_rd_epoch));
              end
              if (!same_epoch && (ee_rd_epoch < lines[index].epoch || ee_rd_ctr > 8'd1)) begin
                fail($sformatf("line %h epoch %0d counter %0d after epoch %0d", addr, ee_rd_epoch, ee_rd_ctr,
                               lines[index].epoch));
              end
            end
            lines[index].read_once = 1'b1;
            lines[index].known = ee_rd_status != 2'd1;
            lines[index].ctr = ee_rd_ctr;
            lines[index].epoch = ee_rd_epoch;
            lines[index].phase = LINE_HOLDING;
          end
          demand_reads_done++;
          reads_outstanding--;
          if (first_completion < 0) begin
            first_completion = cycle;
          end
          last_completion = cycle;
        end
      end
      ee_rd_ready <= chance(output_ready_rate);

      // writes from the encryption engine
      if (ee_wr_valid && ee_wr_ready) begin
        write_order.push_back(ee_wr_addr);
        write_active = 1'b0;
      end
      if (!write_active) begin
        int index;
        index = -1;
        if (target_line >= 0) begin
          if (may_write(target_line) && !(target_limit >= 0 && lines[target_line].ctr == 8'(target_limit))) begin
            index = target_line;
          end
        end else if (chance(write_issue_rate)) begin
          index = pick_line(1'b1);
        end
        if (index >= 0) begin
          ee_wr_valid <= 1'b1;
          ee_wr_addr <= lines[index].addr;
          ee_wr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                         $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          ee_wr_ctr <= lines[index].ctr;
          ee_wr_epoch <= lines[index].epoch;
          lines[index].phase = LINE_WRITING;
          lines[index].known = 1'b0;
          lines[index].written = 1'b1;
          write_active = 1'b1;
        end else begin
          ee_wr_valid <= 1'b0;
        end
      end

      // A write that waited reports after later writes of other lines, so a
      // pulse is matched with the oldest open write of its line.
      if (ee_wr_done) begin
        int found;
        found = -1;
        foreach (write_order[k]) begin
          if (found < 0 && write_order[k] == ee_wr_done_addr) begin
            found = k;
          end
        end
        if (found < 0) begin
          fail($sformatf("ee_wr_done for %h with no write of that line open", ee_wr_done_addr));
        end else begin
          write_order.delete(found);
          if (line_of.exists(ee_wr_done_addr)) begin
            lines[line_of[ee_wr_done_addr]].phase = LINE_IDLE;
          end
        end
        demand_writes_done++;
        if (first_completion < 0) begin
          first_completion = cycle;
        end
        last_completion = cycle;
      end

      // new reads
      if (chance(read_issue_rate) && lines.size() != 0 && target_line < 0
          && (read_limit == 0 || reads_outstanding < read_limit)) begin
        int index;
        index = pick_line(1'b0);
        if (index >= 0) begin
          issue_read(index);
        end
      end

      // the controller takes a write only once the reads of its line accepted before it are returned
      if (write_ready_held) begin
        mc_wr_ready <= 1'b1;
      end else begin
        mc_wr_ready <= mc_wr_valid && !(mc_wr_valid && mc_wr_ready) && !read_pending(mc_wr_addr)
                       && chance(write_ready_rate);
      end
    end
  end

  // sequences
  // Waits poll at the clock, which also keeps the simulator's code generation
  // away from waits on array elements.
  task automatic wait_until_accept();
    @(posedge clk_core);
    while (!(mc_rd_valid && mc_rd_ready)) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reset_and_commit();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(10);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_cycles(6);
    if (REAL_KEYS) begin
      commit_through_keys();
    end else begin
      datapath_control::key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      datapath_control::base = BASE;
      @(negedge clk_core);
      datapath_control::clear_start = 1'b1;
      @(negedge clk_core);
      datapath_control::clear_start = 1'b0;
      while (!(u_dut.clear_busy == 1'b0)) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
      datapath_control::key_valid = 1'b1;
    end
    datapath_control::enable = 1'b1;
    wait_cycles(4);
  endtask

  // a whole commit through the key unit, with the engine disabled
  task automatic commit_through_keys();
    @(negedge clk_core);
    datapath_control::enable = 1'b0;
    datapath_control::commit_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    datapath_control::commit_base = BASE;
    datapath_control::commit_request = 1'b1;
    while (!(u_dut.commit_done === 1'b1)) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    datapath_control::commit_request = 1'b0;
    while (!(u_dut.commit_done === 1'b0)) begin
      @(posedge clk_core);
    end
  endtask

  // The engine's idle flag lags its inputs, so quiet must hold for a few cycles.
  task automatic drain(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (waited < limit && quiet < 4) begin
      wait_cycles(1);
      waited++;
      if (pending.size() == 0 && returned.size() == 0 && write_order.size() == 0 && !return_active
          && !write_active && u_dut.engine_idle === 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("engine did not drain: %0d pending, %0d returned, %0d writes", pending.size(),
                     returned.size(), write_order.size()));
    end
  endtask

  task automatic traffic(input int count);
    read_issue_rate = 20;
    write_issue_rate = 30;
    wait_cycles(count);
    read_issue_rate = 0;
    write_issue_rate = 0;
  endtask

  // write every line once, so the region can be swept
  task automatic initialize_region(input int region);
    for (int line = 0; line < REGION_LINES; line++) begin
      logic [29:0] addr;
      addr = line_address(region, line);
      if (!line_of.exists(addr)) begin
        add_line(addr);
      end
      target_line = line_of[addr];
      while (!(lines[target_line].phase == LINE_WRITING)) begin
        @(posedge clk_core);
      end
      wait_cycles(1);
    end
    target_line = -1;
  endtask

  task automatic write_line_until(input int index, input int counter);
    target_line = index;
    target_limit = counter;
    while (!(lines[index].phase == LINE_HOLDING && lines[index].known && lines[index].ctr == 8'(counter))) begin
      while (!(lines[index].phase == LINE_IDLE || lines[index].phase == LINE_HOLDING)) begin
        @(posedge clk_core);
      end
      if (!lines[index].known) begin
        issue_read(index);
      end
      wait_cycles(1);
    end
    target_line = -1;
    target_limit = -1;
  endtask

  task automatic sweep(input int region);
    datapath_control::sweep_region = 11'(region);
    datapath_control::sweep_request = 1'b1;
    while (!(u_dut.sweep_taken == 1'b1)) begin
      @(posedge clk_core);
    end
    datapath_control::sweep_request = 1'b0;
  endtask

  task automatic wait_refresh_end(input int limit);
    int waited;
    waited = 0;
    while (u_dut.refresh_running !== 1'b0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("refresh did not end");
    end
  endtask

  task automatic check_faults(input string where);
    if (u_dut.fault_count != 16'(expected_faults)) begin
      fail($sformatf("%s: fault count %0d, expected %0d (first kind %0d at %h)", where, u_dut.fault_count,
                     expected_faults, u_dut.fault_kind, u_dut.fault_addr));
    end
  endtask

  // tests
  task automatic test_latency();
    int index;
    longint accepted_at;
    longint valid_at;
    read_latency_max = 0;
    add_line(line_address(5, 77));
    index = 0;
    target_line = index;
    while (!(demand_writes_done == 1)) begin
      @(posedge clk_core);
    end
    target_line = -1;
    drain(200);
    issue_read(index);
    wait_until_accept();
    accepted_at = cycle;
    while (!ee_rd_valid) begin
      @(posedge clk_core);
    end
    // ee_rd_valid is seen one edge after the edge that raised it
    valid_at = cycle - 1;
    $display("FIGURE read_verify_latency_cycles %0d", valid_at - accepted_at);
    if (valid_at - accepted_at > LATENCY_LIMIT) begin
      fail($sformatf("read-verify latency %0d cycles", valid_at - accepted_at));
    end
    drain(200);
    if (lines[index].ctr != 8'd1 || lines[index].epoch != 24'd0) begin
      fail($sformatf("first write stored counter %0d epoch %0d", lines[index].ctr, lines[index].epoch));
    end
  endtask

  task automatic test_traffic();
    read_latency_max = 40;
    write_ready_rate = 60;
    request_ready_rate = 70;
    output_ready_rate = 70;
    for (int i = 0; i < 40; i++) begin
      add_line(line_address($urandom_range(3), $urandom_range(15)));
    end
    for (int i = 0; i < 8; i++) begin
      add_line({5'(BASE + 1 + $urandom_range(3)), 25'($urandom)});
    end
    traffic(30000);
    drain(5000);
    check_faults("traffic");
  endtask

  // Every port stalls, so both queues fill and empty at the same edges, with
  // lines outside the window mixed in.
  task automatic test_backpressure();
    counter_limit = 200;
    read_latency_max = 60;
    read_rate = 40;
    write_ready_rate = 25;
    request_ready_rate = 40;
    output_ready_rate = 30;
    for (int i = 0; i < 32; i++) begin
      add_line(line_address($urandom_range(3), $urandom_range(31)));
    end
    for (int i = 0; i < 24; i++) begin
      add_line({5'(BASE + 1 + $urandom_range(3)), 25'($urandom)});
    end
    read_issue_rate = 60;
    write_issue_rate = 80;
    wait_cycles(150000);
    read_issue_rate = 0;
    write_issue_rate = 0;
    drain(20000);
    check_faults("backpressure");
  endtask

  // The write queue fills with lines outside the window while the controller
  // takes nothing, then lines inside it queue behind them.
  task automatic test_full_queue();
    counter_limit = 200;
    read_latency_max = 10;
    for (int i = 0; i < 12; i++) begin
      add_line({5'(BASE + 1 + i % 3), 25'($urandom)});
    end
    for (int i = 0; i < 6; i++) begin
      add_line(line_address(1, i));
      lines[lines.size() - 1].forbidden = 1'b1;
    end
    for (int round = 0; round < 64; round++) begin
      write_ready_rate = 0;
      write_issue_rate = 100;
      read_issue_rate = 50;
      wait_cycles(200);
      if (u_dut.u_write_path.occupancy != 3'(u_dut.u_write_path.ENTRIES)) begin
        fail($sformatf("write queue holds %0d lines with the controller stalled", u_dut.u_write_path.occupancy));
      end
      foreach (lines[i]) begin
        lines[i].forbidden = 1'b0;
      end
      wait_cycles(100);
      write_ready_rate = 100;
      wait_cycles(300);
      write_issue_rate = 0;
      read_issue_rate = 0;
      drain(3000);
    end
    check_faults("full queue");
  endtask

  // Streams of reads, of writes or of both, each as fast as the engine takes
  // them. The mixed stream runs once with the controller's write ready that
  // follows valid, and once with both ready ports held high.
  task automatic test_throughput(input string stream, input bit ready_held);
    longint lines_done;
    longint window;
    int     absorbs;
    read_latency_max = 0;
    write_ready_held = ready_held;
    if (stream == "write") begin
      // every line is written once, since a second write would need a read
      for (int i = 0; i < 4096; i++) begin
        add_line(line_address(i % 8, i));
      end
    end else begin
      for (int i = 0; i < 96; i++) begin
        add_line(line_address(i % 8, i));
      end
    end
    if (stream == "read") begin
      foreach (lines[i]) begin
        target_line = i;
        while (!(lines[i].phase == LINE_WRITING)) begin
          @(posedge clk_core);
        end
      end
      target_line = -1;
      drain(2000);
    end
    read_issue_rate = stream == "write" ? 0 : 100;
    write_issue_rate = stream == "read" ? 0 : 100;
    wait_cycles(3000);
    first_completion = -1;
    demand_reads_done = 0;
    demand_writes_done = 0;
    absorbs = 0;
    for (int i = 0; i < 12000; i++) begin
      @(posedge clk_core);
      absorbs += int'(u_dut.absorb_valid === 1'b1);
    end
    read_issue_rate = 0;
    write_issue_rate = 0;
    lines_done = demand_reads_done + demand_writes_done;
    window = last_completion - first_completion;
    $display("%s stream: %0d lines absorbed in 12000 cycles, %0d slots unused", stream, absorbs,
             12000 / CYCLES_PER_LINE - absorbs);
    if (absorbs < 12000 / CYCLES_PER_LINE - 1) begin
      fail($sformatf("%0d slots unused in a saturated %s stream", 12000 / CYCLES_PER_LINE - absorbs, stream));
    end
    $display("%s throughput_gbps %0.2f (%0d lines in %0d cycles, %0d reads)", stream == "mixed" && !ready_held ? "FIGURE"
             : {stream, " stream"}, real'(lines_done - 1) * 64.0 * 0.85 / real'(window), lines_done, window,
             demand_reads_done);
    if (real'(lines_done - 1) / real'(window) < 0.998 / real'(CYCLES_PER_LINE)) begin
      fail($sformatf("throughput %0d lines in %0d cycles", lines_done, window));
    end
    drain(2000);
    check_faults("throughput");
  endtask

  task automatic test_sweep(input int load, input bit immediate);
    logic [29:0]  forged;
    logic [29:0]  replayed;
    logic [575:0] old_copy;
    longint       sweep_start;
    longint       sweep_cycles;
    longint       sweep_bound;
    // A controller that returns each refresh read at once starts the sweep
    // with a return every other cycle.
    read_latency_max = immediate ? 0 : 40;
    write_ready_rate = immediate ? 100 : 70;
    request_ready_rate = immediate ? 100 : 60;
    initialize_region(2);
    drain(2000);

    // one line written once more, with its first copy put back
    replayed = line_address(2, 9000);
    old_copy = memory[replayed];
    write_line_until(line_of[replayed], 2);
    while (!(lines[line_of[replayed]].phase == LINE_HOLDING)) begin
      @(posedge clk_core);
    end
    drain(2000);
    lines[line_of[replayed]].forbidden = 1'b1;
    memory[replayed] = old_copy;

    // one line changed in memory
    forged = line_address(2, 12345);
    lines[line_of[forged]].forbidden = 1'b1;
    memory[forged][100] = !memory[forged][100];
    mismatches_expected[forged] = 1;

    for (int i = 0; i < 24; i++) begin
      add_line(line_address($urandom_range(1) * 2 + 1, $urandom_range(63)));
    end
    lines[line_of[line_address(2, 0)]].forbidden = 1'b1;
    lines[line_of[line_address(2, 16383)]].forbidden = 1'b1;
    void'($value$plusargs("load=%d", load));
    read_issue_rate = load;
    write_issue_rate = 2 * load;
    sweep(2);
    sweep_start = cycle;
    refresh_ops = 0;
    refresh_cancels = 0;
    cancel_run_max = 0;
    wait_refresh_end(1500000);
    sweep_cycles = cycle - sweep_start;
    $display("sweep of %0d lines took %0d cycles at demand load %0d, %0d of %0d refresh ops cancelled, at most %0d in a row",
             REGION_LINES, sweep_cycles, load, refresh_cancels, refresh_ops, cancel_run_max);

    // With no demand every op takes one slot of 4 cycles. A cancelled op costs
    // its phase the 2 cycles until it is granted again, and since ops are
    // granted at least 2 cycles apart it can delay the other phase as much.
    // The 600 cycles cover the first returns and the last write-backs.
    sweep_bound = 4 * (refresh_ops - refresh_cancels) + 2 * refresh_cancels + 600;
    if (load == 0 && sweep_cycles > sweep_bound) begin
      fail($sformatf("sweep with no demand took %0d cycles, more than %0d for its ops and cancels", sweep_cycles,
                     sweep_bound));
    end
    if (cancel_run_max > 8) begin
      fail($sformatf("%0d refresh ops cancelled in a row", cancel_run_max));
    end
    read_issue_rate = 0;
    write_issue_rate = 0;
    drain(5000);
    expected_faults = 2;
    check_faults("sweep");
    if (u_dut.u_fault.fault_kind != 3'd2 || u_dut.u_fault.fault_addr != forged) begin
      fail($sformatf("first fault kind %0d at %h", u_dut.u_fault.fault_kind, u_dut.u_fault.fault_addr));
    end

    // the forged line fails under the new epoch too, the others pass under it
    lines[line_of[forged]].forbidden = 1'b0;
    lines[line_of[forged]].read_once = 1'b1;
    issue_read(line_of[forged]);
    lines[line_of[line_address(2, 0)]].forbidden = 1'b0;
    lines[line_of[line_address(2, 16383)]].forbidden = 1'b0;
    issue_read(line_of[line_address(2, 0)]);
    issue_read(line_of[line_address(2, 16383)]);
    drain(2000);
    expected_faults = 3;
    check_faults("after sweep");
    if (lines[line_of[line_address(2, 0)]].epoch != 24'd1 || lines[line_of[line_address(2, 0)]].ctr != 8'd0) begin
      fail("swept line not under epoch 1 with counter 0");
    end
  endtask

  // Demand saturates the engine while a sweep runs, mostly with writes. It
  // must get three slots in four, less one cycle of the window for each
  // cancelled op, whose phase is granted again two cycles later.
  task automatic test_sweep_demand();
    localparam int WINDOW = 20000;
    localparam int LINES = 8192;
    localparam int READABLE = 256;
    longint demand_absorbs;
    longint refresh_absorbs;
    longint unused;
    longint lines_done;
    real    per_line;
    read_latency_max = 40;
    read_limit = 6;
    initialize_region(5);
    drain(2000);
    foreach (lines[i]) begin
      lines[i].forbidden = 1'b1;
    end
    for (int i = 0; i < LINES; i++) begin
      add_line(line_address(16 + i % 8, i));
    end

    // lines that can be read from the start, so reads and writes share the
    // slots that the refresh leaves while it waits for its first returns
    for (int i = 0; i < READABLE; i++) begin
      target_line = line_of[line_address(16 + i % 8, i)];
      while (!(lines[target_line].phase == LINE_WRITING)) begin
        @(posedge clk_core);
      end
    end
    target_line = -1;
    drain(2000);
    sweep(5);
    read_issue_rate = 100;
    write_issue_rate = 100;
    wait_cycles(2000);
    demand_absorbs = 0;
    refresh_absorbs = 0;
    refresh_ops = 0;
    refresh_cancels = 0;
    demand_reads_done = 0;
    demand_writes_done = 0;
    for (int i = 0; i < WINDOW; i++) begin
      @(posedge clk_core);
      if (u_dut.absorb_valid === 1'b1) begin
        if (u_dut.absorb_meta[7]) begin
          refresh_absorbs++;
        end else begin
          demand_absorbs++;
        end
      end
    end
    lines_done = demand_reads_done + demand_writes_done;
    read_issue_rate = 0;
    write_issue_rate = 0;
    unused = WINDOW / CYCLES_PER_LINE - demand_absorbs - refresh_absorbs;
    per_line = real'(WINDOW) / real'(lines_done);
    $display("beside a sweep: %0d demand and %0d refresh absorbs in %0d cycles, %0d slots unused, %0d of %0d ops cancelled",
             demand_absorbs, refresh_absorbs, WINDOW, unused, refresh_cancels, refresh_ops);
    $display("%0d demand lines done, %0.3f cycles a line", lines_done, per_line);
    if (u_dut.refresh_running !== 1'b1) begin
      fail("the sweep ended inside the window");
    end
    if (real'(4 * demand_absorbs) < 0.75 * real'(WINDOW - refresh_cancels) - 8.0) begin
      fail($sformatf("demand took %0d slots, below three in four of those the cancels leave", demand_absorbs));
    end
    wait_refresh_end(400000);
    drain(5000);
  endtask

  task automatic test_wrap();
    int wrap_index;
    int old_wrap_index;
    int other_index;
    read_latency_max = 20;
    write_ready_rate = 80;
    request_ready_rate = 80;
    initialize_region(4);
    drain(2000);

    // a second line of the region and a line of another region at 255 too
    old_wrap_index = line_of[line_address(4, 16000)];
    add_line(line_address(6, 5));
    other_index = line_of[line_address(6, 5)];
    write_line_until(old_wrap_index, 255);
    write_line_until(other_index, 255);
    wrap_index = line_of[line_address(4, 100)];
    write_line_until(wrap_index, 255);
    drain(2000);
    check_faults("before wrap");

    // the wrap, then the two that wait
    target_line = wrap_index;
    while (!(lines[wrap_index].phase == LINE_WRITING)) begin
      @(posedge clk_core);
    end
    target_line = old_wrap_index;
    while (!(lines[old_wrap_index].phase == LINE_WRITING)) begin
      @(posedge clk_core);
    end
    target_line = other_index;
    while (!(lines[other_index].phase == LINE_WRITING)) begin
      @(posedge clk_core);
    end
    target_line = -1;
    lines[wrap_index].forbidden = 1'b1;
    lines[old_wrap_index].forbidden = 1'b1;
    lines[other_index].forbidden = 1'b1;
    for (int i = 0; i < 16; i++) begin
      add_line(line_address(4, $urandom_range(16383)));
    end
    read_issue_rate = 10;
    write_issue_rate = 20;
    wait_cycles(2000);
    if (u_dut.refresh_running !== 1'b1 || u_dut.refresh_region != 11'd4) begin
      fail("wrap did not start a refresh of its region");
    end
    // Writes of other lines pass the two waiting ones, so the sweep runs at one
    // slot in four, about 33 cycles a line.
    wait_refresh_end(700000);
    wait_cycles(200);
    if (u_dut.refresh_running !== 1'b1 || u_dut.refresh_region != 11'd6) begin
      fail("waiting wrap of another region did not start its refresh");
    end
    wait_refresh_end(700000);
    read_issue_rate = 0;
    write_issue_rate = 0;
    drain(5000);

    // every line of region 6 but the wrapping one was never written
    expected_faults = REGION_LINES - 1;
    check_faults("wrap");
    lines[wrap_index].forbidden = 1'b0;
    lines[old_wrap_index].forbidden = 1'b0;
    lines[other_index].forbidden = 1'b0;
    issue_read(wrap_index);
    issue_read(old_wrap_index);
    issue_read(other_index);
    drain(2000);
    if (lines[wrap_index].epoch != 24'd1 || lines[old_wrap_index].epoch != 24'd1 || lines[other_index].epoch != 24'd1) begin
      fail($sformatf("epochs after the wraps %0d %0d %0d", lines[wrap_index].epoch, lines[old_wrap_index].epoch,
                     lines[other_index].epoch));
    end
    if (lines[wrap_index].ctr != 8'd0 || lines[old_wrap_index].ctr != 8'd1 || lines[other_index].ctr != 8'd0) begin
      fail($sformatf("counters after the wraps %0d %0d %0d", lines[wrap_index].ctr, lines[old_wrap_index].ctr,
                     lines[other_index].ctr));
    end
    check_faults("after wrap");
  endtask

  task automatic test_faults();
    int index;
    read_latency_max = 5;
    add_line(line_address(7, 3));
    index = 0;
    target_line = index;
    while (!(demand_writes_done == 1)) begin
      @(posedge clk_core);
    end
    target_line = -1;
    drain(500);

    // epoch ahead
    lines[index].known = 1'b1;
    lines[index].epoch = 24'd3;
    target_line = index;
    while (!(demand_writes_done == 2)) begin
      @(posedge clk_core);
    end
    target_line = -1;
    drain(500);
    expected_faults = 1;
    check_faults("epoch ahead");
    if (u_dut.u_fault.fault_kind != 3'd5) begin
      fail($sformatf("epoch ahead logged kind %0d", u_dut.u_fault.fault_kind));
    end
    if (irq_fault !== 1'b0) begin
      fail("interrupt without its enable");
    end
    datapath_control::irq_enable = 1'b1;
    wait_cycles(4);
    if (irq_fault !== 1'b1) begin
      fail("no interrupt with a fault logged");
    end

    // tampered read
    memory[lines[index].addr][7] = !memory[lines[index].addr][7];
    mismatches_expected[lines[index].addr] = 1;
    issue_read(index);
    drain(500);
    expected_faults = 2;
    check_faults("tampered read");

    @(negedge clk_core);
    datapath_control::fault_clear = 1'b1;
    @(negedge clk_core);
    datapath_control::fault_clear = 1'b0;
    wait_cycles(4);
    expected_faults = 0;
    check_faults("fault clear");
    if (irq_fault !== 1'b0 || u_dut.u_fault.fault_kind != 3'd0) begin
      fail("fault clear left the log or the interrupt");
    end

    // a discarded write right behind one that waits for the controller
    add_line(line_address(7, 4));
    add_line(line_address(7, 5));
    write_ready_rate = 5;
    lines[line_of[line_address(7, 5)]].epoch = 24'd3;
    for (int k = 0; k < 2; k++) begin
      target_line = line_of[line_address(7, 4 + k)];
      while (!(lines[target_line].phase == LINE_WRITING)) begin
        @(posedge clk_core);
      end
    end
    target_line = -1;
    drain(3000);
    write_ready_rate = 100;
    expected_faults = 1;
    check_faults("discard behind a waiting write");
  endtask

  // A core reset in mid-refresh and mid-traffic drops everything inside and
  // holds the ports until the next commit.
  task automatic test_reset();
    int hold;
    read_latency_max = 20;
    write_ready_rate = 70;
    initialize_region(3);
    for (int i = 0; i < 16; i++) begin
      add_line(line_address($urandom_range(1), $urandom_range(31)));
    end
    read_issue_rate = 10;
    write_issue_rate = 20;
    sweep(3);
    wait_cycles(20000 + $urandom_range(64));
    if (u_dut.refresh_running !== 1'b1) begin
      fail("no refresh running before the reset");
    end

    @(negedge clk_core);
    rst_core_n = 1'b0;
    datapath_control::key_valid = 1'b0;
    read_issue_rate = 0;
    write_issue_rate = 0;
    wait_cycles(3);
    for (hold = 0; hold < 8; hold++) begin
      @(negedge clk_core);
      if (mc_rd_ready || ee_wr_ready || ee_rd_valid || mc_wr_valid || mc_rf_valid || ee_wr_done || irq_fault) begin
        fail("a port is ready or valid during the core reset");
      end
    end
    rst_core_n = 1'b1;

    // the neighbours forget their transfers too
    pending.delete();
    returned.delete();
    reads_outstanding = 0;
    write_order.delete();
    lines.delete();
    line_of.delete();
    memory.delete();
    mismatches_expected.delete();
    repeat (40) begin
      @(negedge clk_core);
      if (mc_rd_ready || ee_wr_ready || ee_rd_valid || mc_wr_valid || mc_rf_valid || u_dut.refresh_running) begin
        fail("a port is ready or valid, or a refresh runs, after the core reset without a commit");
      end
    end

    datapath_control::key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk_core);
    datapath_control::clear_start = 1'b1;
    @(negedge clk_core);
    datapath_control::clear_start = 1'b0;
    while (!(u_dut.clear_busy == 1'b0)) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    datapath_control::key_valid = 1'b1;
    expected_faults = 0;
    check_faults("after reset");
    for (int i = 0; i < 24; i++) begin
      add_line(line_address(3, $urandom_range(63)));
    end
    read_latency_max = 0;
    traffic(20000);
    drain(5000);
    check_faults("traffic after reset");
  endtask

  // The key unit's shadow, seen only to place each read against the capture.
  logic [255:0] shadow_seen;

  assign shadow_seen = u_dut.u_keys.shadow_key;

  // A read is offered in each cycle from before the commit request to well
  // after the shadow capture. One accepted up to the load must pass under the
  // old key, and none may be accepted from the load until the key is valid.
  task automatic test_commit();
    localparam int FIRST_OFFSET = -8;
    localparam int LAST_OFFSET = 32;
    int          index;
    int          sweeps_first;
    int          wraps_first;
    logic [29:0] addr;
    int          around [int];
    read_latency_max = 0;
    if (!REAL_KEYS) begin
      fail("the commit test needs the key unit");
      return;
    end
    addr = line_address(6, 10);
    add_line(addr);
    index = line_of[addr];
    target_line = index;
    while (!(demand_writes_done == 1)) begin
      @(posedge clk_core);
    end
    target_line = -1;
    drain(500);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      logic [255:0] key_before;
      logic [255:0] shadow_before;
      bit           valid_before;
      longint       capture_edge;
      longint       load_edge;
      longint       valid_edge;
      longint       accept_edge;
      longint       done_reads;
      longint       done_writes;
      bit           requested;
      bit           issued;
      int           waited;

      @(negedge clk_core);
      datapath_control::enable = 1'b0;
      wait_cycles(8);
      @(negedge clk_core);
      datapath_control::commit_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      datapath_control::commit_base = BASE;
      key_before = u_dut.key;
      shadow_before = shadow_seen;
      valid_before = u_dut.key_valid;
      capture_edge = -1;
      load_edge = -1;
      valid_edge = -1;
      accept_edge = -1;
      done_reads = demand_reads_done;
      requested = 1'b0;
      issued = 1'b0;
      waited = 0;

      // offsets count from the request to the read's issue
      while (!(accept_edge >= 0 && demand_reads_done > done_reads && u_dut.commit_done === 1'b1) && waited < 3000) begin
        if (!requested && waited >= (offset < 0 ? -offset : 0)) begin
          datapath_control::commit_request = 1'b1;
          requested = 1'b1;
        end
        if (!issued && waited >= (offset < 0 ? 0 : offset)) begin
          issue_read(index);
          issued = 1'b1;
        end
        @(posedge clk_core);
        waited++;
        if (shadow_seen !== shadow_before && capture_edge < 0) begin
          capture_edge = cycle - 1;
        end
        if (u_dut.key !== key_before && load_edge < 0) begin
          load_edge = cycle - 1;
        end
        if (u_dut.key_valid && !valid_before && valid_edge < 0) begin
          valid_edge = cycle - 1;
        end
        valid_before = u_dut.key_valid;
        if (mc_rd_valid && mc_rd_ready && !mc_rd_refresh) begin
          accept_edge = cycle;
          if (load_edge >= 0) begin
            mismatches_expected[addr] = 1;
            expected_faults++;
            if (valid_edge < 0) begin
              fail($sformatf("offset %0d: read accepted at edge %0d, after the key load at %0d and before the key is valid",
                             offset, accept_edge, load_edge));
            end
          end
        end
        @(negedge clk_core);
      end
      if (waited >= 3000) begin
        fail($sformatf("offset %0d: commit or read did not finish", offset));
      end
      drain(500);
      datapath_control::commit_request = 1'b0;
      while (!(u_dut.commit_done === 1'b0)) begin
        @(posedge clk_core);
      end
      if (capture_edge < 0 || load_edge < 0 || load_edge - capture_edge < 24) begin
        fail($sformatf("offset %0d: capture at %0d, load at %0d", offset, capture_edge, load_edge));
      end else if (accept_edge <= load_edge) begin
        around[int'(accept_edge - capture_edge)] = 1;
      end

      // the line counts as never read under the new key, and is written again
      mismatches_expected.delete(addr);
      lines[index].ctr = '0;
      lines[index].epoch = '0;
      lines[index].known = 1'b1;
      lines[index].read_once = 1'b0;
      lines[index].phase = LINE_IDLE;
      @(negedge clk_core);
      datapath_control::enable = 1'b1;
      done_writes = demand_writes_done;
      target_line = index;
      while (!(demand_writes_done > done_writes)) begin
        @(posedge clk_core);
      end
      target_line = -1;
      drain(500);
    end

    begin
      string taken;
      taken = "";
      foreach (around[delta]) begin
        taken = {taken, $sformatf(" %0d", delta)};
      end
      $display("commit: reads accepted before the load, counted from the capture edge:%s", taken);
    end

    // reads taken in the cycle before the capture, at it and after it drain under the old key
    for (int delta = -1; delta <= 1; delta++) begin
      if (!around.exists(delta)) begin
        fail($sformatf("no read accepted at the capture edge %0d", delta));
      end
    end
    check_faults("commit");

    // A sweep request that reaches the core in the cycles around the commit
    // request runs either before the commit or after it, never under a load.
    sweeps_first = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      logic [255:0] key_before;
      bit           requested;
      bit           swept;
      bit           loaded;
      int           waited;

      @(negedge clk_core);
      datapath_control::enable = 1'b0;
      wait_cycles(8);
      @(negedge clk_core);
      datapath_control::commit_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      datapath_control::sweep_region = 11'd7;
      key_before = u_dut.key;
      requested = 1'b0;
      swept = 1'b0;
      loaded = 1'b0;
      waited = 0;
      while (!(loaded && swept && !datapath_control::commit_request && u_dut.commit_done === 1'b0
               && u_dut.refresh_running === 1'b0) && waited < 400000) begin
        if (!requested && waited >= (offset < 0 ? -offset : 0)) begin
          datapath_control::commit_request = 1'b1;
          requested = 1'b1;
        end
        if (!swept && !datapath_control::sweep_request && waited >= (offset < 0 ? 0 : offset)) begin
          datapath_control::sweep_request = 1'b1;
        end
        @(posedge clk_core);
        waited++;
        if (u_dut.sweep_taken === 1'b1 && datapath_control::sweep_request) begin
          swept = 1'b1;
          sweeps_first += int'(!loaded);
        end
        if (u_dut.key !== key_before) begin
          loaded = 1'b1;
          key_before = u_dut.key;
          if (u_dut.refresh_running !== 1'b0 || u_dut.u_refresh.start_sent !== 1'b0) begin
            fail($sformatf("sweep offset %0d: key loaded while a refresh runs", offset));
          end
        end
        @(negedge clk_core);
        if (swept) begin
          datapath_control::sweep_request = 1'b0;
        end
        if (u_dut.commit_done === 1'b1) begin
          datapath_control::commit_request = 1'b0;
        end
      end
      if (waited >= 400000) begin
        fail($sformatf("sweep offset %0d: loaded %0d, swept %0d, done %0d, running %0d", offset, loaded, swept,
                       u_dut.commit_done, u_dut.refresh_running));
        return;
      end
      // every line of the unwritten region fails its check
      if (u_dut.fault_count != 16'(expected_faults + REGION_LINES)) begin
        fail($sformatf("sweep offset %0d: fault count %0d, expected %0d", offset, u_dut.fault_count,
                       expected_faults + REGION_LINES));
      end
      @(negedge clk_core);
      datapath_control::fault_clear = 1'b1;
      @(negedge clk_core);
      datapath_control::fault_clear = 1'b0;
      expected_faults = 0;
      datapath_control::enable = 1'b1;
      wait_cycles(4);
    end
    $display("commit: %0d of 7 sweeps requested around a commit ran before its load", sweeps_first);
    check_faults("sweep around a commit");

    // A wrapping write taken in the last cycles of an open write port starts
    // its refresh, and a commit waiting for the enable to fall waits for it.
    wraps_first = 0;
    addr = line_address(8, 100);
    add_line(addr);
    index = line_of[addr];
    for (int offset = -2; offset <= 2; offset++) begin
      logic [255:0] key_before;
      longint       load_edge;
      longint       write_edge;
      bit           disabled;
      bit           presented;
      int           waited;
      int           faults_expected;

      // a fresh table, so that the region starts at epoch 0
      commit_through_keys();
      @(negedge clk_core);
      datapath_control::enable = 1'b1;
      lines[index].ctr = '0;
      lines[index].epoch = '0;
      lines[index].known = 1'b1;
      lines[index].read_once = 1'b0;
      lines[index].phase = LINE_IDLE;
      write_line_until(index, 255);
      drain(2000);
      @(negedge clk_core);
      datapath_control::commit_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      datapath_control::commit_request = 1'b1;
      wait_cycles(10);
      @(negedge clk_core);
      key_before = u_dut.key;
      load_edge = -1;
      write_edge = -1;
      disabled = 1'b0;
      presented = 1'b0;
      waited = 0;
      while (!(load_edge >= 0 && write_edge >= 0 && !datapath_control::commit_request && u_dut.commit_done === 1'b0
               && u_dut.refresh_running === 1'b0 && u_dut.engine_idle === 1'b1) && waited < 400000) begin
        if (!disabled && waited >= (offset < 0 ? -offset : 0)) begin
          datapath_control::enable = 1'b0;
          disabled = 1'b1;
        end
        if (!presented && waited >= (offset < 0 ? 0 : offset)) begin
          target_line = index;
          presented = 1'b1;
        end
        @(posedge clk_core);
        waited++;
        if (ee_wr_valid && ee_wr_ready && ee_wr_addr == addr) begin
          write_edge = cycle;
          target_line = -1;
        end
        if (u_dut.key !== key_before && load_edge < 0) begin
          load_edge = cycle - 1;
          if (u_dut.refresh_running !== 1'b0 || u_dut.u_write_path.occupancy != 3'd0) begin
            fail($sformatf("wrap offset %0d: key loaded with a write or a refresh inside", offset));
          end
        end
        @(negedge clk_core);
        if (u_dut.commit_done === 1'b1) begin
          datapath_control::commit_request = 1'b0;
          datapath_control::enable = 1'b1;
        end
      end
      if (waited >= 400000) begin
        fail($sformatf("wrap offset %0d: write at %0d, load at %0d, done %0d, running %0d", offset, write_edge, load_edge,
                       u_dut.commit_done, u_dut.refresh_running));
        return;
      end
      wait_cycles(10);
      wait_refresh_end(400000);
      drain(2000);

      // A wrap under the new key finds a cleared digest and adds a digest fault.
      faults_expected = REGION_LINES - 1 + int'(write_edge > load_edge);
      wraps_first += int'(write_edge < load_edge);
      if (u_dut.fault_count != 16'(faults_expected)) begin
        fail($sformatf("wrap offset %0d: fault count %0d, expected %0d (write at %0d, load at %0d, first kind %0d at %h)",
                       offset, u_dut.fault_count, faults_expected, write_edge, load_edge, u_dut.fault_kind,
                       u_dut.fault_addr));
      end
      @(negedge clk_core);
      datapath_control::fault_clear = 1'b1;
      @(negedge clk_core);
      datapath_control::fault_clear = 1'b0;
      wait_cycles(4);
    end
    $display("commit: %0d of 5 wrapping writes at the enable's fall ran before the load", wraps_first);
    check_faults("wrap around a commit");
  endtask

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 2000000;
    end
    while (!(cycle >= limit)) begin
      @(posedge clk_core);
    end
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end

    reset_and_commit();
    case (test_name)
      "latency": test_latency();
      "traffic": test_traffic();
      "throughput": test_throughput("mixed", 1'b0);
      "throughput_read": test_throughput("read", 1'b1);
      "throughput_write": test_throughput("write", 1'b1);
      "throughput_mixed": test_throughput("mixed", 1'b1);
      "sweep": test_sweep(3, 1'b0);
      "sweep_idle": test_sweep(0, 1'b0);
      "sweep_burst": test_sweep(0, 1'b1);
      "sweep_demand": test_sweep_demand();
      "wrap": test_wrap();
      "faults": test_faults();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "full_queue": test_full_queue();
      "commit": test_commit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d demand reads, %0d demand writes, %0d refresh requests, %0d refresh returns, %0d write-backs, %0d cycles",
             test_name, demand_reads_done, demand_writes_done, refresh_requests, refresh_returns, writebacks_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
