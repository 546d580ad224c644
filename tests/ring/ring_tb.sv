`timescale 1ns / 1ps

module ring_tb;

  localparam logic [7:0] ADDRESS_BASE = 8'h10;
  localparam logic [7:0] ADDRESS_CTRL = 8'h11;
  localparam logic [7:0] ADDRESS_CMD = 8'h12;
  localparam logic [7:0] ADDRESS_SWEEP = 8'h13;
  localparam logic [7:0] ADDRESS_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_FAULT_COUNT = 8'h15;
  localparam logic [7:0] ADDRESS_FAULT_KIND = 8'h16;
  localparam logic [7:0] ADDRESS_FAULT_ADDR0 = 8'h17;
  localparam logic [7:0] ADDRESS_FAULT_ADDR1 = 8'h18;
  localparam logic [7:0] ADDRESS_KEY_WRITTEN = 8'h19;

  localparam logic [1:0] WRITE_REQUEST = 2'd0;
  localparam logic [1:0] READ_REQUEST = 2'd1;
  localparam logic [1:0] WRITE_DONE = 2'd2;
  localparam logic [1:0] READ_DONE = 2'd3;

  localparam logic [4:0] NODE_ID = 5'd19;

  // run settings
  string test_name = "frames";
  int    seed = 1;
  real   ring_period = 10.0;
  real   core_period = 1.176;
  int    errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %0t %s", $time, message);
    end
  endtask

  // clocks and reset pins
  logic clk_ring_pin = 1'b0;
  logic clk_core_pin = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  bit   clocks_started = 1'b0;
  real  ring_phase;
  real  core_phase;

  initial begin
    wait (clocks_started);
    #(ring_phase);
    forever #(ring_period / 2.0) clk_ring_pin = !clk_ring_pin;
  end

  initial begin
    wait (clocks_started);
    #(core_phase);
    forever #(core_period / 2.0) clk_core_pin = !clk_core_pin;
  end

  // design under test, clocked as in the top level
  logic [3:0]   clk_grp;
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core;
  logic         rst_ring;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         commit_request;
  logic [255:0] commit_key;
  logic [4:0]   commit_base;
  logic         enable;
  logic         irq_enable;
  logic         sweep_request;
  logic [10:0]  sweep_region;
  logic         fault_clear;
  logic         commit_done;
  logic         sweep_taken;
  logic [7:0]   status;
  logic [15:0]  fault_count;
  logic [2:0]   fault_kind;
  logic [29:0]  fault_addr;
  logic [255:0] key;
  logic [4:0]   base;
  logic         key_valid;
  logic         clear_start;
  logic         clear_busy;
  logic         commit_busy;
  logic         sweep_hold;
  logic         engine_idle;

  mie_test u_test (
    .clk_core  (clk_core_pin),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .clk_grp   (clk_grp)
  );

  assign clk_core = clk_grp[0];

  mie_clock_mux u_ring_clock (
    .clk0    (clk_ring_pin),
    .clk1    (clk_grp[0]),
    .select  (1'b0),
    .clk_out (clk_ring)
  );

  mie_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  mie_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (1'b0),
    .rst       (rst_ring)
  );

  mie_ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_node_id   (NODE_ID),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .commit_request (commit_request),
    .commit_key     (commit_key),
    .commit_base    (commit_base),
    .enable         (enable),
    .irq_enable     (irq_enable),
    .sweep_request  (sweep_request),
    .sweep_region   (sweep_region),
    .fault_clear    (fault_clear),
    .commit_done    (commit_done),
    .sweep_taken    (sweep_taken),
    .status         (status),
    .fault_count    (fault_count),
    .fault_kind     (fault_kind),
    .fault_addr     (fault_addr)
  );

  mie_keys u_keys (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (1'b0),
    .commit_request (commit_request),
    .commit_key     (commit_key),
    .commit_base    (commit_base),
    .enable         (enable),
    .engine_idle    (engine_idle),
    .commit_done    (commit_done),
    .key            (key),
    .base           (base),
    .key_valid      (key_valid),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .commit_busy    (commit_busy),
    .sweep_hold     (sweep_hold)
  );

  // core model: table clear, sweep start, status and a time stamp in the fault fields
  int          clear_cycles = 256;
  bit          early_busy = 1'b0;
  int          clear_remaining = 0;
  bit          engine_busy = 1'b0;
  bit          sweep_allowed = 1'b1;
  int          taken_hold = 0;
  int          taken_release = 0;
  logic [31:0] stamp = '0;
  int          clear_starts = 0;
  int          fault_clears = 0;
  int          sweeps_started = 0;
  logic [10:0] swept_regions [$];
  realtime     last_sweep_at = 0.0;
  realtime     last_clear_at = 0.0;
  realtime     last_load_at = 0.0;

  assign clear_busy = clear_remaining > 0 || (early_busy && clear_start);
  assign engine_idle = !engine_busy && !sweep_taken;
  assign status = {1'b0, clear_busy, engine_idle, sweep_taken, 3'b000, key_valid};
  assign fault_count = stamp[15:0];
  assign fault_kind = stamp[2:0];
  assign fault_addr = stamp[29:0];

  always @(posedge clk_core_pin) begin
    stamp <= stamp + 32'd1;
  end

  always @(posedge clk_core) begin
    if (rst_core) begin
      clear_remaining <= 0;
      sweep_taken <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_starts++;
        clear_remaining <= early_busy ? clear_cycles - 1 : clear_cycles;
      end else if (clear_remaining > 0) begin
        clear_remaining <= clear_remaining - 1;
      end
      if (!sweep_request) begin
        if (taken_release > 0) begin
          taken_release <= taken_release - 1;
        end else begin
          sweep_taken <= 1'b0;
        end
      end else if (!sweep_taken && sweep_allowed && !sweep_hold) begin
        sweep_taken <= 1'b1;
        taken_release <= taken_hold;
        sweeps_started++;
        swept_regions.push_back(sweep_region);
        last_sweep_at = $realtime;
      end
      if (fault_clear) begin
        fault_clears++;
        last_clear_at = $realtime;
      end
    end
  end

  // keys seen by the core: every value must be zero or a whole committed pair
  logic [255:0] known_keys [$];
  logic [4:0]   known_bases [$];
  logic [255:0] last_key = '0;
  logic [4:0]   last_base = '0;
  bit           watch_keys = 1'b0;
  int           key_loads = 0;

  function automatic bit known_pair(input logic [255:0] candidate_key, input logic [4:0] candidate_base);
    if (candidate_key == '0 && candidate_base == '0) begin
      return 1'b1;
    end
    foreach (known_keys[i]) begin
      if (known_keys[i] == candidate_key && known_bases[i] == candidate_base) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A load also comes at the end of a read hold, which a core reset ends at once.
  bit busy_last = 1'b0;

  always @(negedge clk_core_pin) begin
    if (watch_keys && (key != last_key || base != last_base)) begin
      key_loads++;
      last_load_at = $realtime;
      check(known_pair(key, base), "core key and base are not one committed pair");
      check(busy_last || key == '0, "key loaded without a read hold before it");
    end
    last_key = key;
    last_base = base;
    busy_last = commit_busy;
  end

  // clear_start is a single-cycle pulse
  logic clear_start_last = 1'b0;

  always @(posedge clk_core) begin
    if (watch_keys && !rst_core) begin
      check(!(clear_start && clear_start_last), "clear_start longer than one cycle");
    end
    clear_start_last <= clear_start;
  end

  // ring driver
  typedef struct {
    logic [15:0] data;
    logic        frame;
  } word_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    logic [31:0] stamp;
    realtime     taken_at;
  } response_t;

  word_t     transmit [$];
  response_t responses [$];

  always @(negedge clk_ring_pin) begin
    if (transmit.size() > 0) begin
      word_t word;
      word = transmit.pop_front();
      ring_in_data <= word.data;
      ring_in_frame <= word.frame;
    end else begin
      ring_in_data <= 16'($urandom());
      ring_in_frame <= 1'b0;
    end
  end

  // ring monitor: every output word against the word that the node took one edge before
  logic [15:0] expected_data;
  logic        expected_frame;
  bit          expected_any_data;
  bit          monitor_data_next = 1'b0;
  bit          monitor_hit = 1'b0;
  bit          monitor_read = 1'b0;
  logic [15:0] monitor_header;
  logic [31:0] monitor_stamp;
  realtime     monitor_time;
  bit          response_due = 1'b0;
  int          ring_edge = 0;

  bit taken_seen_before_edge;

  always @(posedge clk_ring_pin) begin
    taken_seen_before_edge = u_ring.taken_seen;
    ring_edge++;
    response_due = 1'b0;
    if (rst_ring) begin
      expected_data = '0;
      expected_frame = 1'b0;
      expected_any_data = 1'b0;
      monitor_data_next = 1'b0;
    end else if (ring_in_frame) begin
      monitor_hit = !ring_in_data[15] && ring_in_data[13:9] == NODE_ID;
      monitor_read = ring_in_data[14];
      expected_data = monitor_hit ? ring_in_data | 16'h8000 : ring_in_data;
      expected_frame = 1'b1;
      expected_any_data = 1'b0;
      monitor_header = expected_data;
      monitor_data_next = 1'b1;
    end else begin
      expected_data = ring_in_data;
      expected_frame = 1'b0;
      expected_any_data = monitor_data_next && monitor_hit && monitor_read;
      response_due = monitor_data_next;
      monitor_stamp = stamp;
      monitor_time = $realtime;
      monitor_data_next = 1'b0;
    end
  end

  always @(negedge clk_ring_pin) begin
    if (ring_edge > 0) begin
      check(ring_out_frame === expected_frame, $sformatf("ring_out_frame %b, expected %b", ring_out_frame, expected_frame));
      if (!expected_any_data) begin
        check(ring_out_data === expected_data, $sformatf("ring_out_data %h, expected %h", ring_out_data, expected_data));
      end
      if (response_due) begin
        responses.push_back('{header: monitor_header, data: ring_out_data, stamp: monitor_stamp, taken_at: monitor_time});
      end
    end
  end

  // frame tasks
  function automatic logic [15:0] header_word(input logic [1:0] operation, input logic [4:0] node, input logic [7:0] address);
    return {operation, node, 1'b0, address};
  endfunction

  task automatic queue_frame(input logic [1:0] operation, input logic [4:0] node, input logic [7:0] address,
                             input logic [15:0] data);
    transmit.push_back('{data: header_word(operation, node, address), frame: 1'b1});
    transmit.push_back('{data: data, frame: 1'b0});
  endtask

  task automatic take_response(output response_t response);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < 200) begin
      @(negedge clk_ring_pin);
      waited++;
    end
    check(responses.size() > 0, "no response from the ring");
    if (responses.size() > 0) begin
      response = responses.pop_front();
    end else begin
      response = '{header: '1, data: '1, stamp: '0, taken_at: 0.0};
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    response_t response;
    queue_frame(WRITE_REQUEST, NODE_ID, address, data);
    take_response(response);
    check(response.header == header_word(WRITE_DONE, NODE_ID, address), $sformatf("write %h: header %h", address, response.header));
    check(response.data == data, $sformatf("write %h: data word changed to %h", address, response.data));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    response_t response;
    queue_frame(READ_REQUEST, NODE_ID, address, 16'($urandom()));
    take_response(response);
    check(response.header == header_word(READ_DONE, NODE_ID, address), $sformatf("read %h: header %h", address, response.header));
    data = response.data;
    if (address == ADDRESS_FAULT_COUNT) begin
      check_age(response);
    end
  endtask

  // STATUS and FAULT_* may be at most 16 ring cycles old
  real oldest_snapshot_ns = 0.0;

  task automatic check_age(input response_t response);
    int  age_cycles;
    real age_ns;
    age_cycles = int'(16'(response.stamp[15:0] - response.data));
    age_ns = age_cycles * core_period;
    if (age_ns > oldest_snapshot_ns) begin
      oldest_snapshot_ns = age_ns;
    end
    check(age_ns <= 16.0 * ring_period, $sformatf("snapshot %0.1f ns old", age_ns));
  endtask

  // a CTRL write reaches the core within 8 ring cycles, and reads show it 16 later
  real slowest_control_ns = 0.0;

  task automatic write_control(input logic [1:0] value, input bit taken, input string what);
    response_t response;
    logic [1:0] previous;
    realtime    waited;
    previous = {irq_enable, enable};
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CTRL, {14'd0, value});
    take_response(response);
    if (taken) begin
      while ({irq_enable, enable} != value && $realtime - response.taken_at < 20.0 * ring_period) begin
        @(negedge clk_core_pin);
      end
      waited = $realtime - response.taken_at;
      if (waited > slowest_control_ns) begin
        slowest_control_ns = waited;
      end
      check({irq_enable, enable} == value && waited <= 8.0 * ring_period,
            $sformatf("%s: CTRL %b reached the core after %0.1f ns", what, value, waited));
    end else begin
      ring_cycles(20);
      check({irq_enable, enable} == previous, $sformatf("%s: CTRL write %b not ignored", what, value));
    end
    ring_cycles(17);
    expect_read(ADDRESS_CTRL, {14'd0, irq_enable, enable}, {what, ": CTRL read"});
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring_read(address, data);
    check(data == expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring_pin);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core_pin);
  endtask

  // resets
  task automatic ring_reset(input real low_cycles);
    rst_ring_n = 1'b0;
    #(low_cycles * ring_period);
    rst_ring_n = 1'b1;
  endtask

  task automatic core_reset(input real low_cycles);
    rst_core_n = 1'b0;
    #(low_cycles * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      ring_reset(4.0);
      core_reset(8.0);
    join
  endtask

  // register tasks

  function automatic logic [255:0] random_key();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic write_key(input logic [255:0] value);
    for (int i = 0; i < 16; i++) begin
      ring_write(8'(i), value[16*i +: 16]);
    end
  endtask

  task automatic prepare_commit(input logic [255:0] value, input logic [4:0] window_base);
    known_keys.push_back(value);
    known_bases.push_back(window_base);
    write_key(value);
    ring_write(ADDRESS_BASE, {11'd0, window_base});
    ring_write(ADDRESS_CTRL, 16'h0000);
  endtask

  task automatic wait_commit_idle(input int limit, output bit finished);
    logic [15:0] value;
    finished = 1'b0;
    for (int poll = 0; poll < limit && !finished; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      finished = !value[1];
    end
  endtask

  task automatic commit(input logic [255:0] value, input logic [4:0] window_base);
    bit finished;
    prepare_commit(value, window_base);
    ring_write(ADDRESS_CMD, 16'h0001);
    wait_commit_idle(100 + clear_cycles / 20, finished);
    check(finished, "commit still pending");
    core_cycles(4);
    check(key == value && base == window_base && key_valid, "commit did not load the key and base");
  endtask

  task automatic wait_quiet();
    ring_cycles(8);
    wait (!commit_request && !commit_done && !sweep_request && !sweep_taken && clear_remaining == 0);
    ring_cycles(8);
  endtask

  // power-up: both resets at their minimum length from a random state
  task automatic power_up();
    rst_ring_n = 1'b0;
    rst_core_n = 1'b0;
    clocks_started = 1'b1;
    // a phantom commit could start only after the core reset ends
    fork
      #(4.0 * ring_period + ring_phase) rst_ring_n = 1'b1;
      begin
        #(8.0 * core_period + core_phase);
        rst_core_n = 1'b1;
        clear_starts = 0;
        fault_clears = 0;
        sweeps_started = 0;
        watch_keys = 1'b1;
      end
    join
    core_cycles(120);
    check(key == '0 && base == '0 && !key_valid, "power-up: key or key-valid bit not cleared");
    check(clear_starts == 0 && !commit_done, "power-up: a phantom commit ran");
    wait_quiet();
  endtask

  // frames: format, pass-through, timing, register map
  task automatic test_frames();
    response_t   response;
    logic [15:0] value;
    logic [15:0] header;

    // other node ids and done frames pass unchanged, back to back
    for (int i = 0; i < 64; i++) begin
      logic [4:0] node;
      logic [1:0] operation;
      node = 5'($urandom());
      if (node == NODE_ID) begin
        node = node + 5'd1;
      end
      operation = 2'($urandom());
      queue_frame(operation, node, 8'($urandom()), 16'($urandom()));
      if (i % 4 == 0) begin
        queue_frame(i % 8 == 0 ? WRITE_DONE : READ_DONE, NODE_ID, ADDRESS_BASE, 16'($urandom()));
      end
    end
    for (int i = 0; i < 80; i++) begin
      take_response(response);
    end
    expect_read(ADDRESS_BASE, 16'h0000, "done and foreign frames must not write");

    // registers read back, with back-to-back frames
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_BASE, 16'hFFFF);
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_SWEEP, 16'hFFFF);
    queue_frame(READ_REQUEST, NODE_ID, ADDRESS_BASE, 16'h1234);
    queue_frame(READ_REQUEST, NODE_ID, ADDRESS_SWEEP, 16'h1234);
    for (int i = 0; i < 2; i++) begin
      take_response(response);
      check(response.header[15:14] == WRITE_DONE && response.data == 16'hFFFF, "back-to-back write response");
    end
    take_response(response);
    check(response.data == 16'h001F, $sformatf("BASE read %h", response.data));
    take_response(response);
    check(response.data == 16'h07FF, $sformatf("SWEEP read %h", response.data));

    // CTRL, held in the core, including writes in quick succession
    write_control(2'b11, 1'b1, "CTRL set");
    write_control(2'b10, 1'b1, "CTRL enable cleared");
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CTRL, 16'h0001);
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CTRL, 16'h0000);
    take_response(response);
    take_response(response);
    write_control(2'b11, 1'b1, "CTRL after three quick writes");

    // worst case: a write that arrives right after another has started its transfer
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CTRL, 16'h0002);
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CTRL, 16'h0001);
    take_response(response);
    take_response(response);
    while ({irq_enable, enable} != 2'b01 && $realtime - response.taken_at < 20.0 * ring_period) begin
      @(negedge clk_core_pin);
    end
    slowest_control_ns = $realtime - response.taken_at;
    check({irq_enable, enable} == 2'b01 && slowest_control_ns <= 8.0 * ring_period,
          $sformatf("CTRL write behind another reached the core after %0.1f ns", slowest_control_ns));
    @(posedge clk_ring_pin);
    #(ring_period * 0.3);
    ring_reset(4.0);
    // idle words until the third edge after the release, the first that serves a header
    transmit.push_back('{data: 16'h0000, frame: 1'b0});
    transmit.push_back('{data: 16'h0000, frame: 1'b0});
    queue_frame(READ_REQUEST, NODE_ID, ADDRESS_CTRL, 16'h0000);
    take_response(response);
    check(response.data == 16'h0001, "CTRL read in the first frame after a ring reset");
    check(enable && !irq_enable, "ring reset changed CTRL");
    core_reset(8.0);
    ring_cycles(20);
    check(!enable && !irq_enable, "core reset did not clear CTRL");
    expect_read(ADDRESS_CTRL, 16'h0000, "CTRL read after a core reset");
    write_control(2'b11, 1'b1, "CTRL after both resets");
    write_control(2'b00, 1'b1, "CTRL cleared");
    expect_read(ADDRESS_BASE, 16'h0000, "BASE after a ring reset");
    ring_write(ADDRESS_BASE, 16'hFFFF);
    ring_write(ADDRESS_SWEEP, 16'hFFFF);

    // write-only, unmapped and read-only addresses
    for (int address = 0; address < 16; address++) begin
      ring_write(8'(address), 16'($urandom()));
      expect_read(8'(address), 16'h0000, "key words read as zero");
    end
    expect_read(ADDRESS_KEY_WRITTEN, 16'hFFFF, "KEY_WRITTEN after all words");
    expect_read(ADDRESS_CMD, 16'h0000, "CMD reads as zero");
    for (int address = 'h1A; address < 'h100; address += 29) begin
      ring_write(8'(address), 16'hFFFF);
      expect_read(8'(address), 16'h0000, "unmapped address");
    end
    ring_write(ADDRESS_STATUS, 16'hFFFF);
    ring_write(ADDRESS_FAULT_COUNT, 16'hFFFF);
    ring_read(ADDRESS_STATUS, value);
    check(value[15:8] == 8'h00 && value[3:1] == 3'b000, $sformatf("STATUS %h after writes", value));
    check(value[5] == 1'b1 && value[0] == 1'b0, $sformatf("STATUS %h does not show the core", value));
    expect_read(ADDRESS_BASE, 16'h001F, "BASE after unmapped writes");

    // fault fields follow the core within 16 ring cycles
    for (int i = 0; i < 40; i++) begin
      ring_read(ADDRESS_FAULT_COUNT, value);
      ring_cycles($urandom_range(0, 7));
    end
    ring_read(ADDRESS_FAULT_KIND, value);
    check(value[15:3] == '0, "FAULT_KIND upper bits");
    ring_read(ADDRESS_FAULT_ADDR1, value);
    check(value[15:14] == '0, "FAULT_ADDR1 upper bits");
    ring_read(ADDRESS_FAULT_ADDR0, value);

    // a header with bit 8 set is still carried out
    transmit.push_back('{data: header_word(READ_REQUEST, NODE_ID, ADDRESS_BASE) | 16'h0100, frame: 1'b1});
    transmit.push_back('{data: 16'h5555, frame: 1'b0});
    take_response(response);
    check(response.header == (header_word(READ_DONE, NODE_ID, ADDRESS_BASE) | 16'h0100) && response.data == 16'h001F,
          "header with bit 8 set");

    // a header that follows a header starts a new frame
    transmit.push_back('{data: header_word(WRITE_REQUEST, NODE_ID, ADDRESS_BASE), frame: 1'b1});
    queue_frame(READ_REQUEST, NODE_ID, ADDRESS_SWEEP, 16'h0000);
    take_response(response);
    check(response.data == 16'h07FF, "second of two headers not taken as a frame");
    expect_read(ADDRESS_BASE, 16'h001F, "lone header wrote a register");

    // reset release: a header taken at the second edge is dropped, at the third it is served
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge clk_ring_pin);
      #(ring_period * 0.3);
      rst_ring_n = 1'b0;
      ring_cycles(5);
      @(posedge clk_ring_pin);
      #(ring_period * 0.3);
      rst_ring_n = 1'b1;
      // the driver's next negedge puts the header on the ring before edge 1
      repeat (edge_index - 1) begin
        transmit.push_back('{data: 16'h0000, frame: 1'b0});
      end
      queue_frame(READ_REQUEST, NODE_ID, ADDRESS_FAULT_COUNT, 16'h0000);
      ring_cycles(edge_index + 4);
      if (edge_index < 3) begin
        check(responses.size() == 0, $sformatf("header at edge %0d after release was served", edge_index));
      end else begin
        check(responses.size() == 1, $sformatf("header at edge %0d after release was dropped", edge_index));
        if (responses.size() == 1) begin
          // the first frames after a ring reset already see a fresh snapshot
          check_age(responses[0]);
        end
      end
      responses.delete();
    end
    expect_read(ADDRESS_BASE, 16'h0000, "ring reset did not clear BASE");
    expect_read(ADDRESS_KEY_WRITTEN, 16'h0000, "ring reset did not clear KEY_WRITTEN");
  endtask

  // commit, refusal, erase, ignored writes, sweep and fault clear
  task automatic test_commit();
    logic [255:0] first_key;
    logic [255:0] second_key;
    logic [15:0]  value;
    bit           finished;
    int           loads;
    int           clears;

    // accepted
    first_key = random_key();
    commit(first_key, 5'd9);
    check(clear_starts == 1, "one table clear for one commit");
    expect_read(ADDRESS_KEY_WRITTEN, 16'h0000, "key words not erased after the commit");
    expect_read(ADDRESS_BASE, 16'h0009, "BASE after the commit");
    for (int i = 0; i < 4; i++) begin
      expect_read(8'(i), 16'h0000, "key word after the commit");
    end
    ring_read(ADDRESS_STATUS, value);
    check(value[0] && !value[1] && !value[2], $sformatf("STATUS %h after the commit", value));

    // erased words cannot be committed again
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_read(ADDRESS_STATUS, value);
    check(value[2] && !value[1], "commit of erased words not refused");

    // refused with one word missing
    second_key = random_key();
    for (int i = 0; i < 15; i++) begin
      ring_write(8'(i), second_key[16*i +: 16]);
    end
    expect_read(ADDRESS_KEY_WRITTEN, 16'h7FFF, "KEY_WRITTEN with 15 words");
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_read(ADDRESS_STATUS, value);
    check(value[2] && !value[1], "commit with 15 words not refused");
    core_cycles(40);
    check(!commit_request && key == first_key, "refused commit reached the core");

    // enable, key and base writes ignored while pending
    known_keys.push_back(second_key);
    known_bases.push_back(5'd9);
    ring_write(8'd15, second_key[255:240]);
    engine_busy = 1'b1;
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_read(ADDRESS_STATUS, value);
    check(value[1] && !value[2], "accepted commit does not show pending or clear refused");
    write_control(2'b11, 1'b0, "write setting the enable while a commit is pending");
    write_control(2'b10, 1'b1, "write leaving the enable clear while a commit is pending");
    ring_write(ADDRESS_BASE, 16'h0011);
    expect_read(ADDRESS_BASE, 16'h0009, "BASE written while a commit is pending");
    ring_write(8'd3, 16'hAAAA);
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_read(ADDRESS_STATUS, value);
    check(value[1] && !value[2], "second commit command while pending changed the state");
    core_cycles(200);
    check(key == first_key && key_valid, "commit ran on a busy engine");
    engine_busy = 1'b0;
    wait_commit_idle(100, finished);
    check(finished, "commit did not finish once idle");
    core_cycles(4);
    check(key == second_key && base == 5'd9 && key_valid, "pending commit loaded other data");
    write_control(2'b11, 1'b1, "enable after the commit");

    // a commit while enabled waits, and a ring reset cancels it
    known_keys.push_back(first_key);
    known_bases.push_back(5'd9);
    write_key(first_key);
    loads = key_loads;
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_cycles(60);
    ring_read(ADDRESS_STATUS, value);
    check(value[1], "commit while enabled not pending");
    check(key_loads == loads && key == second_key, "commit ran while enabled");
    write_control(2'b01, 1'b0, "enable written while a commit waits for it");
    ring_reset(4.0);
    ring_cycles(8);
    wait_quiet();
    check(key == second_key && key_valid && enable, "ring reset changed the core's key or enable");
    expect_read(ADDRESS_CTRL, 16'h0003, "CTRL after a ring reset");
    ring_read(ADDRESS_STATUS, value);
    check(!value[1] && value[0], $sformatf("STATUS %h after a ring reset", value));

    // the commit waits until software clears the enable
    known_keys.push_back(first_key);
    known_bases.push_back(5'd0);
    write_key(first_key);
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_cycles(60);
    check(key_loads == loads && key == second_key, "commit ran while enabled");
    write_control(2'b00, 1'b1, "enable cleared for a waiting commit");
    wait_commit_idle(100, finished);
    check(finished && key == first_key && base == 5'd0, "waiting commit did not run once disabled");

    // request falls and rises again during a long clear: no completion for the old one
    clear_cycles = 3000;
    commit(first_key, 5'd3);
    clear_cycles = 3000;
    prepare_commit(second_key, 5'd4);
    ring_write(ADDRESS_CMD, 16'h0001);
    ring_cycles(40);
    check(clear_remaining > 0, "long clear not running");
    ring_reset(4.0);
    ring_cycles(8);
    prepare_commit(random_key(), 5'd5);
    clears = clear_starts;
    ring_write(ADDRESS_CMD, 16'h0001);
    wait_commit_idle(400, finished);
    check(finished, "commit after a cut-off one did not finish");
    core_cycles(4);
    check(key == known_keys[known_keys.size() - 1] && base == 5'd5, "commit after a cut-off one loaded other data");
    check(clear_starts == clears + 1, "commit after a cut-off one was not carried out on its own");
    clear_cycles = 256;

    // sweep requests
    sweep_allowed = 1'b0;
    swept_regions.delete();
    ring_write(ADDRESS_SWEEP, 16'h0123);
    ring_write(ADDRESS_CMD, 16'h0002);
    ring_read(ADDRESS_STATUS, value);
    check(value[3], "sweep not pending");
    ring_write(ADDRESS_SWEEP, 16'h0456);
    ring_write(ADDRESS_CMD, 16'h0002);
    expect_read(ADDRESS_SWEEP, 16'h0456, "SWEEP while a sweep is pending");
    ring_cycles(20);
    check(swept_regions.size() == 0, "sweep taken while held off");
    sweep_allowed = 1'b1;
    ring_cycles(20);
    ring_read(ADDRESS_STATUS, value);
    check(!value[3], "sweep still pending once taken");
    check(swept_regions.size() == 1 && swept_regions[0] == 11'h123, "second sweep while pending not ignored");
    ring_write(ADDRESS_CMD, 16'h0002);
    ring_cycles(30);
    check(swept_regions.size() == 2 && swept_regions[1] == 11'h456, "sweep after the last was taken");

    // a command that arrives while the core still holds sweep_taken
    taken_hold = 40;
    ring_write(ADDRESS_SWEEP, 16'h0789);
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CMD, 16'h0002);
    wait (u_ring.sweep_pending);
    wait (!u_ring.sweep_pending);
    queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CMD, 16'h0002);
    wait (u_ring.sweep_pending);
    check(taken_seen_before_edge, "second command came too late to meet the acknowledge");
    ring_cycles(30);
    responses.delete();
    check(swept_regions.size() == 4 && swept_regions[2] == 11'h789 && swept_regions[3] == 11'h789,
          "sweep requested while the last was still acknowledged");
    taken_hold = 0;

    // fault clear, one pulse a command, also two in quick succession
    clears = fault_clears;
    ring_write(ADDRESS_CMD, 16'h0004);
    ring_cycles(20);
    check(fault_clears == clears + 1, "fault clear did not give one pulse");
    ring_write(ADDRESS_CMD, 16'h0004);
    ring_write(ADDRESS_CMD, 16'h0004);
    ring_cycles(30);
    check(fault_clears == clears + 3, "two quick fault clears did not give two pulses");

    // all three commands in one write
    sweep_allowed = 1'b0;
    ring_write(ADDRESS_CMD, 16'h0007);
    ring_read(ADDRESS_STATUS, value);
    check(value[2] && value[3], "combined command");
    sweep_allowed = 1'b1;
    ring_cycles(30);
    check(fault_clears == clears + 4 && swept_regions.size() == 5, "combined command lost a part");

    // with a complete key the three run as fault clear, commit, sweep
    prepare_commit(random_key(), 5'd12);
    ring_write(ADDRESS_SWEEP, 16'h0321);
    ring_write(ADDRESS_CMD, 16'h0007);
    wait_commit_idle(100, finished);
    ring_cycles(30);
    check(finished && key == known_keys[known_keys.size() - 1], "combined command did not commit");
    check(fault_clears == clears + 5 && swept_regions.size() == 6 && swept_regions[5] == 11'h321,
          "combined command lost the clear or the sweep");
    check(last_clear_at < last_load_at && last_load_at < last_sweep_at, $sformatf(
          "combined command order: clear %0t, load %0t, sweep %0t", last_clear_at, last_load_at, last_sweep_at));
  endtask

  // reset of one or both sides at every point of a commit
  int outcome_old = 0;
  int outcome_new = 0;
  int outcome_none = 0;

  task automatic test_commit_reset(input string which, input bit wait_idle);
    logic [255:0] old_key;
    logic [255:0] new_key;
    logic [4:0]   old_base;
    logic [4:0]   new_base;
    logic [15:0]  value;
    real          offset;
    real          span;
    int           steps;

    span = 48.0 * ring_period;
    steps = wait_idle ? 121 : int'(span / core_period) + 1;
    old_key = random_key();
    old_base = 5'd1;
    commit(old_key, old_base);
    for (int step = 0; step < steps; step++) begin
      new_key = random_key();
      new_base = 5'(step % 31 + 1);
      prepare_commit(new_key, new_base);
      if (wait_idle) begin
        // The commit waits on a busy engine, and the reset is swept so that it
        // acts around the edge that lets the core take the shadow.
        engine_busy = 1'b1;
        ring_write(ADDRESS_CMD, 16'h0001);
        wait (commit_request);
        core_cycles(8);
        @(posedge clk_ring_pin);
        offset = (step * 0.1 - 6.0) * core_period;
        fork
          begin
            if (which == "ring") begin
              #(0.5 * ring_period);
              ring_reset(4.0);
            end else begin
              #(3.0 * ring_period + offset - 2.5 * core_period);
              core_reset(8.0);
            end
          end
          begin
            #(which == "ring" ? 3.0 * ring_period + offset : 3.0 * ring_period);
            engine_busy = 1'b0;
          end
        join
      end else begin
        queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CMD, 16'h0001);
        // offsets count from the edge that takes the command's header
        wait (transmit.size() == 1);
        @(posedge clk_ring_pin);
        offset = step * core_period + core_period * ($urandom_range(0, 99) / 100.0);
        #(offset);
        case (which)
          "ring": ring_reset(4.0);
          "core": core_reset(8.0);
          default: both_resets();
        endcase
      end
      wait_quiet();
      responses.delete();
      core_cycles(330);
      wait_quiet();

      // end state
      check(!commit_request && !commit_done, $sformatf("%s reset at %0.2f ns: handshake not idle", which, offset));
      ring_read(ADDRESS_STATUS, value);
      check(!value[1], $sformatf("%s reset at %0.2f ns: commit still pending", which, offset));
      expect_read(ADDRESS_KEY_WRITTEN, 16'h0000, $sformatf("%s reset at %0.2f ns: key words left", which, offset));
      if (key_valid && key == old_key && base == old_base) begin
        outcome_old++;
        check(which == "ring", $sformatf("%s reset at %0.2f ns: old key kept through a core reset", which, offset));
      end else if (key_valid && key == new_key && base == new_base) begin
        outcome_new++;
      end else if (!key_valid && key == '0 && base == '0) begin
        outcome_none++;
        check(which != "ring", $sformatf("ring reset at %0.2f ns: key lost", offset));
      end else begin
        check(1'b0, $sformatf("%s reset at %0.2f ns: key %h base %0d valid %b", which, offset, key, base, key_valid));
      end

      // the next commit must run normally
      if (!key_valid || step % 8 == 7) begin
        old_key = random_key();
        old_base = 5'(step % 29 + 2);
        commit(old_key, old_base);
      end else begin
        old_key = key;
        old_base = base;
      end
    end
    $display("%s reset over %0d steps: old key %0d, new key %0d, no key %0d", which, steps, outcome_old, outcome_new,
             outcome_none);
    case (which)
      "ring": begin
        if (wait_idle) begin
          check(outcome_old == steps, "a shadow taken at a ring reset was loaded");
        end else begin
          check(outcome_old > 0 && outcome_new > 0, "ring reset sweep did not reach both outcomes");
        end
      end
      "core": begin
        if (wait_idle) begin
          check(outcome_new == steps, "a commit pending at a core reset was not carried out");
        end else begin
          check(outcome_none > 0 && outcome_new > 0, "core reset sweep did not reach both outcomes");
        end
      end
      default: check(outcome_none > 0, "reset of both sides never left the core without a key");
    endcase
  endtask

  // reset of one side at every point of a sweep request and a fault clear
  task automatic test_handshake_reset(input string which);
    real         offset;
    int          steps;
    int          sweeps;
    int          clears;
    logic [15:0] value;
    logic [10:0] region;

    steps = int'(12.0 * ring_period / core_period) + 1;
    for (int step = 0; step < steps; step++) begin
      region = 11'($urandom());
      ring_write(ADDRESS_SWEEP, {5'd0, region});
      swept_regions.delete();
      sweeps = sweeps_started;
      clears = fault_clears;
      queue_frame(WRITE_REQUEST, NODE_ID, ADDRESS_CMD, 16'h0006);
      wait (transmit.size() == 1);
      @(posedge clk_ring_pin);
      offset = step * core_period + core_period * ($urandom_range(0, 99) / 100.0);
      #(offset);
      if (which == "ring") begin
        ring_reset(4.0);
      end else begin
        core_reset(8.0);
      end
      wait_quiet();
      responses.delete();
      ring_read(ADDRESS_STATUS, value);
      check(!value[3], $sformatf("%s reset at %0.2f ns: sweep left pending", which, offset));
      check(fault_clears - clears <= 1, $sformatf("%s reset at %0.2f ns: extra fault clear", which, offset));
      foreach (swept_regions[i]) begin
        check(swept_regions[i] == region, $sformatf("%s reset at %0.2f ns: sweep of region %h", which, offset,
                                                    swept_regions[i]));
      end
      if (which == "ring") begin
        check(sweeps_started - sweeps <= 1, $sformatf("ring reset at %0.2f ns: phantom sweep", offset));
      end else begin
        check(sweeps_started - sweeps >= 1 && sweeps_started - sweeps <= 2,
              $sformatf("core reset at %0.2f ns: %0d sweeps", offset, sweeps_started - sweeps));
        check(fault_clears - clears <= 1, $sformatf("core reset at %0.2f ns: fault clear repeated", offset));
      end

      // both handshakes still work
      region = 11'($urandom());
      ring_write(ADDRESS_SWEEP, {5'd0, region});
      swept_regions.delete();
      clears = fault_clears;
      ring_write(ADDRESS_CMD, 16'h0006);
      ring_cycles(20);
      wait_quiet();
      check(swept_regions.size() == 1 && swept_regions[0] == region, "sweep after a reset");
      check(fault_clears == clears + 1, "fault clear after a reset");
    end
  endtask

  // ring reset around the edge at which a held-off core takes the sweep
  task automatic test_sweep_take_reset();
    real         offset;
    logic [10:0] region;
    logic [15:0] value;
    int          taken = 0;

    for (int step = 0; step < 121; step++) begin
      region = 11'($urandom_range(1, 2047));
      ring_write(ADDRESS_SWEEP, {5'd0, region});
      swept_regions.delete();
      sweep_allowed = 1'b0;
      ring_write(ADDRESS_CMD, 16'h0002);
      wait (sweep_request);
      core_cycles(8);
      @(posedge clk_ring_pin);
      offset = (step * 0.1 - 6.0) * core_period;
      fork
        begin
          #(0.5 * ring_period);
          ring_reset(4.0);
        end
        begin
          #(3.0 * ring_period + offset);
          sweep_allowed = 1'b1;
        end
      join
      wait_quiet();
      responses.delete();
      ring_read(ADDRESS_STATUS, value);
      check(!value[3], $sformatf("ring reset at %0.2f ns from the take: sweep left pending", offset));
      check(swept_regions.size() <= 1, $sformatf("ring reset at %0.2f ns from the take: phantom sweep", offset));
      foreach (swept_regions[i]) begin
        taken++;
        check(swept_regions[i] == region, $sformatf("ring reset at %0.2f ns from the take: sweep of region %h", offset,
                                                    swept_regions[i]));
      end
    end
    $display("sweep taken in %0d of 121 steps", taken);
    check(taken > 0 && taken < 121, "reset sweep did not meet the take");
  endtask

  // random traffic at the run's clock ratio, with rare resets
  task automatic test_ratios();
    logic [15:0]  shadow_base = '0;
    logic [15:0]  shadow_sweep = '0;
    logic [15:0]  value;
    logic [255:0] value_key;
    int           sweeps;
    int           clears;
    int           commits = 0;

    for (int operation = 0; operation < 300; operation++) begin
      case ($urandom_range(0, 9))
        0, 1: begin
          engine_busy = 1'b0;
          value_key = random_key();
          commit(value_key, 5'($urandom()));
          shadow_base = {11'd0, base};
          commits++;
        end
        2: begin
          shadow_base = 16'($urandom());
          shadow_base[15:5] = '0;
          if (!commit_request) begin
            ring_write(ADDRESS_BASE, shadow_base);
            expect_read(ADDRESS_BASE, shadow_base, "BASE");
          end
        end
        3: begin
          shadow_sweep = {5'd0, 11'($urandom())};
          ring_write(ADDRESS_SWEEP, shadow_sweep);
          swept_regions.delete();
          sweeps = sweeps_started;
          ring_write(ADDRESS_CMD, 16'h0002);
          ring_cycles(25);
          check(sweeps_started == sweeps + 1 && swept_regions[0] == shadow_sweep[10:0], "sweep at this ratio");
        end
        4: begin
          clears = fault_clears;
          ring_write(ADDRESS_CMD, 16'h0004);
          ring_cycles(20);
          check(fault_clears == clears + 1, "fault clear at this ratio");
        end
        5: begin
          engine_busy = !engine_busy;
          write_control(2'($urandom()), 1'b1, "CTRL at this ratio");
        end
        6: begin
          if ($urandom_range(0, 3) == 0) begin
            #(ring_period * ($urandom_range(0, 99) / 100.0));
            if ($urandom_range(0, 1) == 0) begin
              ring_reset(4.0 + $urandom_range(0, 3));
              shadow_base = '0;
              shadow_sweep = '0;
            end else begin
              core_reset(8.0 + $urandom_range(0, 20));
            end
            wait_quiet();
            if (!key_valid) begin
              engine_busy = 1'b0;
              commit(random_key(), 5'd7);
              shadow_base = 16'd7;
            end
          end
        end
        default: begin
          repeat ($urandom_range(1, 4)) begin
            ring_read(ADDRESS_FAULT_COUNT, value);
            ring_cycles($urandom_range(0, 5));
          end
          expect_read(ADDRESS_SWEEP, shadow_sweep, "SWEEP");
        end
      endcase
      if (engine_busy && operation % 10 == 9) begin
        engine_busy = 1'b0;
      end
    end
    engine_busy = 1'b0;
    wait_quiet();
    check(commits > 0, "no commit ran");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "ratios") begin
      ring_period = $urandom_range(8000, 12500) / 1000.0;
      core_period = $urandom_range(1150, 1250) / 1000.0;
      early_busy = $urandom_range(0, 1);
      taken_hold = $urandom_range(0, 30);
    end
    ring_phase = ring_period * ($urandom_range(0, 99) / 100.0);
    core_phase = core_period * ($urandom_range(0, 99) / 100.0);
    $display("test %s seed %0d ring %0.3f ns core %0.3f ns", test_name, seed, ring_period, core_period);

    power_up();
    case (test_name)
      "frames": test_frames();
      "commit": test_commit();
      "ring_reset": test_commit_reset("ring", 1'b0);
      "core_reset": test_commit_reset("core", 1'b0);
      "both_reset": test_commit_reset("both", 1'b0);
      "ring_reset_idle": test_commit_reset("ring", 1'b1);
      "core_reset_idle": test_commit_reset("core", 1'b1);
      "ring_handshake": begin
        test_handshake_reset("ring");
        test_sweep_take_reset();
      end
      "core_handshake": test_handshake_reset("core");
      "ratios": test_ratios();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
    $display("oldest snapshot read %0.1f ns (%0.1f ring cycles), slowest CTRL write %0.1f ns (%0.1f ring cycles)",
             oldest_snapshot_ns, oldest_snapshot_ns / ring_period, slowest_control_ns, slowest_control_ns / ring_period);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
