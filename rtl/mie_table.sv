module mie_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,

  // lookup, one cycle ahead of the modify stage
  input  logic        lookup_valid,
  input  logic [10:0] lookup_region,

  // entry seen by the op in the modify stage
  input  logic [10:0] modify_region,
  output logic [23:0] entry_epoch,
  output logic [39:0] entry_digest,

  // region held by a running refresh
  input  logic        refresh_running,
  input  logic [10:0] refresh_region,
  input  logic [23:0] refresh_epoch,
  input  logic [39:0] refresh_old_digest,

  // update at the end of the modify stage
  input  logic        update_valid,
  input  logic        update_increment,
  input  logic [23:0] update_epoch,
  input  logic [39:0] update_digest,

  // clear engine
  input  logic        clear_start,
  output logic        clear_busy
);

  logic [63:0] bank_rdata [8];
  logic [63:0] stored_entry;
  logic [63:0] table_entry;
  logic        forward;
  logic        entry_held;

  logic        pending;
  logic [10:0] pending_region;
  logic [63:0] pending_entry;
  logic [63:0] update_entry;
  logic        pending_clk;

  logic [7:0]  clear_word;

  // entry of the modify stage
  assign stored_entry = bank_rdata[modify_region[2:0]];
  assign forward = pending && pending_region == modify_region;
  assign table_entry = forward ? pending_entry : stored_entry;
  assign entry_held = refresh_running && refresh_region == modify_region;
  assign entry_epoch = entry_held ? refresh_epoch : table_entry[63:40];
  assign entry_digest = entry_held ? refresh_old_digest : table_entry[39:0];

  // write buffer
  // The update reaches its bank at the next edge. No lookup can take that edge,
  // because the arbiter never grants two slots two cycles apart, so one buffer
  // serves every bank and only the op right behind needs its forwarding.
  assign update_entry = update_increment ? {table_entry[63:40], table_entry[39:0] + 40'd1}
                                         : {update_epoch, update_digest};

  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      pending <= 1'b0;
    end else begin
      pending <= update_valid;
    end
  end

  mie_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (update_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_region <= modify_region;
    pending_entry <= update_entry;
  end

  // clear engine
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_word <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_word <= '0;
    end else if (clear_busy) begin
      clear_word <= clear_word + 8'd1;
      if (clear_word == 8'hFF) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // banks, bank = region[2:0]
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       read_now;
    logic       write_now;
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] word;

    assign read_now = lookup_valid && lookup_region[2:0] == 3'(b);
    assign write_now = pending && pending_region[2:0] == 3'(b);
    assign chip_enable = clear_busy || read_now || write_now;
    assign write_enable = clear_busy || (write_now && !read_now);
    assign word = clear_busy ? clear_word : read_now ? lookup_region[10:3] : pending_region[10:3];

    mie_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (chip_enable),
      .we        (write_enable),
      .addr      (word),
      .wdata     (clear_busy ? 64'd0 : pending_entry),
      .rdata     (bank_rdata[b])
    );

    lookup_misses_buffer: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_now && write_now))
      else $error("mie_table: lookup in bank %0d on the edge of its buffered write", b);
  end

endmodule
