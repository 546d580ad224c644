module mie_ring (
  input  logic         clk_ring,
  input  logic         rst_ring,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  input  logic [4:0]   ring_node_id,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  output logic         commit_request,
  output logic [255:0] commit_key,
  output logic [4:0]   commit_base,
  output logic         enable,
  output logic         irq_enable,
  output logic         sweep_request,
  output logic [10:0]  sweep_region,
  output logic         fault_clear,
  input  logic         commit_done,
  input  logic         sweep_taken,
  input  logic [7:0]   status,
  input  logic [15:0]  fault_count,
  input  logic [2:0]   fault_kind,
  input  logic [29:0]  fault_addr
);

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

  typedef struct packed {
    logic [1:0]  control;
    logic [3:0]  status_high;
    logic        key_valid;
    logic [15:0] fault_count;
    logic [2:0]  fault_kind;
    logic [29:0] fault_addr;
  } snapshot_t;

  logic        write_strobe;
  logic [7:0]  register_address;
  logic [15:0] write_data;
  logic [15:0] read_data;

  logic        write_key;
  logic        write_base;
  logic        write_control;
  logic        write_command;
  logic        write_sweep;
  logic        commit_command;
  logic        sweep_command;
  logic        clear_command;

  logic [15:0] key_written;
  logic        key_erase;
  logic [4:0]  base;
  logic [10:0] sweep_select;
  logic        commit_pending;
  logic        commit_refused;
  logic        done_seen;
  logic        sweep_pending;
  logic        sweep_level;
  logic [10:0] sweep_region_held;
  logic        taken_seen;
  logic        clear_wanted;
  logic        clear_request;
  logic        clear_start;
  logic        clear_ack_seen;
  logic        clear_seen;
  logic        clear_seen_last;
  logic        control_taken;
  logic [1:0]  control_value;
  logic        control_wanted;
  logic        control_request;
  logic        control_start;
  logic [1:0]  control_held;
  logic        control_ack_seen;
  logic        control_seen;
  logic        control_seen_last;

  logic        snapshot_request;
  logic        snapshot_ack_seen;
  logic        snapshot_capture;
  logic        ring_snapshot_clk;
  snapshot_t   ring_snapshot;
  logic        snapshot_request_seen;
  logic        snapshot_ack;
  logic        snapshot_load;
  logic        core_snapshot_clk;
  snapshot_t   core_snapshot;

  // node
  mie_ring_node u_node (
    .clk              (clk_ring),
    .rst              (rst_ring),
    .in_data          (ring_in_data),
    .in_frame         (ring_in_frame),
    .node_id          (ring_node_id),
    .out_data         (ring_out_data),
    .out_frame        (ring_out_frame),
    .write_strobe     (write_strobe),
    .register_address (register_address),
    .write_data       (write_data),
    .read_data        (read_data)
  );

  // write decode
  assign write_key = write_strobe && register_address[7:4] == 4'h0;
  assign write_base = write_strobe && register_address == ADDRESS_BASE;
  assign write_control = write_strobe && register_address == ADDRESS_CTRL;
  assign write_command = write_strobe && register_address == ADDRESS_CMD;
  assign write_sweep = write_strobe && register_address == ADDRESS_SWEEP;
  assign commit_command = write_command && write_data[0];
  assign sweep_command = write_command && write_data[1];
  assign clear_command = write_command && write_data[2];

  // key words
  // Key and base writes are ignored while a commit is pending, so that the core
  // reads both stable for as long as it sees commit_request.
  assign key_erase = done_seen && commit_pending;

  for (genvar i = 0; i < 16; i++) begin : g_key
    logic        key_load;
    logic        key_clk;
    logic [15:0] key_word;

    assign key_load = write_key && register_address[3:0] == 4'(i) && !commit_pending;

    mie_clock_gate u_gate (
      .clk         (clk_ring),
      .enable      (key_load || key_erase || rst_ring),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst_ring || key_erase) begin
        key_word <= '0;
      end else begin
        key_word <= write_data;
      end
    end

    assign commit_key[16*i +: 16] = key_word;
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring || key_erase) begin
      key_written <= '0;
    end else if (write_key && !commit_pending) begin
      key_written[register_address[3:0]] <= 1'b1;
    end
  end

  // base and sweep region
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      base <= '0;
      sweep_select <= '0;
    end else begin
      if (write_base && !commit_pending) begin
        base <= write_data[4:0];
      end
      if (write_sweep) begin
        sweep_select <= write_data[10:0];
      end
    end
  end

  assign commit_base = base;

  // commit
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      commit_pending <= 1'b0;
      commit_refused <= 1'b0;
    end else if (key_erase) begin
      commit_pending <= 1'b0;
    end else if (commit_command && !commit_pending) begin
      commit_pending <= key_written == 16'hFFFF;
      commit_refused <= key_written != 16'hFFFF;
    end
  end

  mie_sync u_sync_done (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (commit_done),
    .q   (done_seen)
  );

  mie_sync u_sync_commit (
    .clk (clk_core),
    .rst (rst_core),
    .d   (commit_pending),
    .q   (commit_request)
  );

  // sweep request
  // The level stays low until the core has dropped sweep_taken, so that a sweep
  // requested right after the last one is taken starts a handshake of its own.
  // It also waits for a pending commit, which runs first.
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      sweep_pending <= 1'b0;
      sweep_level <= 1'b0;
    end else begin
      if (sweep_level && taken_seen) begin
        sweep_pending <= 1'b0;
      end else if (sweep_command) begin
        sweep_pending <= 1'b1;
      end
      if (taken_seen) begin
        sweep_level <= 1'b0;
      end else if (sweep_pending && !commit_pending) begin
        sweep_level <= 1'b1;
      end
    end
  end

  // The held region has no reset, so that a ring reset cannot change it while
  // the core may still see the request.
  always_ff @(posedge clk_ring) begin
    if (sweep_command && !sweep_pending) begin
      sweep_region_held <= sweep_select;
    end
  end

  assign sweep_region = sweep_region_held;

  mie_sync u_sync_taken (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (sweep_taken),
    .q   (taken_seen)
  );

  mie_sync u_sync_sweep (
    .clk (clk_core),
    .rst (rst_core),
    .d   (sweep_level),
    .q   (sweep_request)
  );

  // control register, held in the core
  // A write that sets the enable is dropped while a commit is pending.
  assign control_taken = write_control && !(commit_pending && write_data[0]);
  assign control_start = control_wanted && !control_request && !control_ack_seen;

  always_ff @(posedge clk_ring) begin
    if (control_taken) begin
      control_value <= write_data[1:0];
    end
    if (control_start) begin
      control_held <= control_value;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      control_wanted <= 1'b0;
      control_request <= 1'b0;
    end else begin
      if (control_taken) begin
        control_wanted <= 1'b1;
      end else if (control_start) begin
        control_wanted <= 1'b0;
      end
      if (control_request && control_ack_seen) begin
        control_request <= 1'b0;
      end else if (control_start) begin
        control_request <= 1'b1;
      end
    end
  end

  mie_sync u_sync_control_ack (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (control_seen),
    .q   (control_ack_seen)
  );

  // The core side follows the request through a core reset, so that a write
  // seen before the reset is not applied again after it.
  mie_sync u_sync_control (
    .clk (clk_core),
    .rst (1'b0),
    .d   (control_request),
    .q   (control_seen)
  );

  always_ff @(posedge clk_core) begin
    control_seen_last <= control_seen;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      enable <= 1'b0;
      irq_enable <= 1'b0;
    end else if (control_seen && !control_seen_last) begin
      enable <= control_held[0];
      irq_enable <= control_held[1];
    end
  end

  // fault clear, four-phase
  assign clear_start = clear_wanted && !clear_request && !clear_ack_seen;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      clear_wanted <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (clear_command) begin
        clear_wanted <= 1'b1;
      end else if (clear_start) begin
        clear_wanted <= 1'b0;
      end
      if (clear_request && clear_ack_seen) begin
        clear_request <= 1'b0;
      end else if (clear_start) begin
        clear_request <= 1'b1;
      end
    end
  end

  mie_sync u_sync_clear_ack (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (clear_seen),
    .q   (clear_ack_seen)
  );

  // The core side keeps following the request through a core reset, so that a
  // request seen before the reset gives no second pulse after it.
  mie_sync u_sync_clear (
    .clk (clk_core),
    .rst (1'b0),
    .d   (clear_request),
    .q   (clear_seen)
  );

  always_ff @(posedge clk_core) begin
    clear_seen_last <= clear_seen;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fault_clear <= 1'b0;
    end else begin
      fault_clear <= clear_seen && !clear_seen_last;
    end
  end

  // status snapshot, ring side
  // The request runs against the synchronized acknowledge without end, through
  // resets of either side, so reads are fresh from the first frame after a ring
  // reset. The branch in place of an inversion lets a simulation from unknown
  // values settle.
  always_ff @(posedge clk_ring) begin
    if (snapshot_ack_seen) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= 1'b1;
    end
  end

  assign snapshot_capture = snapshot_request && snapshot_ack_seen;

  mie_sync u_sync_snapshot_ack (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (snapshot_ack),
    .q   (snapshot_ack_seen)
  );

  mie_clock_gate u_ring_snapshot_gate (
    .clk         (clk_ring),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (ring_snapshot_clk)
  );

  always_ff @(posedge ring_snapshot_clk) begin
    ring_snapshot <= core_snapshot;
  end

  // status snapshot, core side
  mie_sync u_sync_snapshot (
    .clk (clk_core),
    .rst (1'b0),
    .d   (snapshot_request),
    .q   (snapshot_request_seen)
  );

  always_ff @(posedge clk_core) begin
    snapshot_ack <= snapshot_request_seen;
  end

  assign snapshot_load = snapshot_request_seen && !snapshot_ack;

  mie_clock_gate u_core_snapshot_gate (
    .clk         (clk_core),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk) begin
    core_snapshot.control <= {irq_enable, enable};
    core_snapshot.status_high <= status[7:4];
    core_snapshot.key_valid <= status[0];
    core_snapshot.fault_count <= fault_count;
    core_snapshot.fault_kind <= fault_kind;
    core_snapshot.fault_addr <= fault_addr;
  end

  // read data
  always_comb begin
    case (register_address)
      ADDRESS_BASE: read_data = {11'd0, base};
      ADDRESS_CTRL: read_data = {14'd0, ring_snapshot.control};
      ADDRESS_SWEEP: read_data = {5'd0, sweep_select};
      ADDRESS_STATUS: read_data = {8'd0, ring_snapshot.status_high, sweep_pending, commit_refused, commit_pending,
                                   ring_snapshot.key_valid};
      ADDRESS_FAULT_COUNT: read_data = ring_snapshot.fault_count;
      ADDRESS_FAULT_KIND: read_data = {13'd0, ring_snapshot.fault_kind};
      ADDRESS_FAULT_ADDR0: read_data = ring_snapshot.fault_addr[15:0];
      ADDRESS_FAULT_ADDR1: read_data = {2'd0, ring_snapshot.fault_addr[29:16]};
      ADDRESS_KEY_WRITTEN: read_data = key_written;
      default: read_data = '0;
    endcase
  end

endmodule
