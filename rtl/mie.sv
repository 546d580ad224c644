module mie #(
  parameter int ROUNDS_PER_PASS = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [29:0]  mc_rd_addr,
  input  logic [511:0] mc_rd_data,
  input  logic [63:0]  mc_rd_ecc,
  input  logic [7:0]   mc_rd_tag,
  input  logic         mc_rd_refresh,

  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [29:0]  mc_wr_addr,
  output logic [511:0] mc_wr_data,
  output logic [63:0]  mc_wr_ecc,

  output logic         mc_rf_valid,
  input  logic         mc_rf_ready,
  output logic [29:0]  mc_rf_addr,
  output logic [5:0]   mc_rf_tag,

  input  logic         ee_wr_valid,
  output logic         ee_wr_ready,
  input  logic [29:0]  ee_wr_addr,
  input  logic [511:0] ee_wr_data,
  input  logic [7:0]   ee_wr_ctr,
  input  logic [23:0]  ee_wr_epoch,
  output logic         ee_wr_done,
  output logic [29:0]  ee_wr_done_addr,

  output logic         ee_rd_valid,
  input  logic         ee_rd_ready,
  output logic [29:0]  ee_rd_addr,
  output logic [511:0] ee_rd_data,
  output logic [7:0]   ee_rd_ctr,
  output logic [23:0]  ee_rd_epoch,
  output logic [7:0]   ee_rd_tag,
  output logic [1:0]   ee_rd_status,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  input  logic [4:0]   ring_node_id,

  output logic         irq_fault,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock groups follow the floorplan: 0 west (ring, table, read path, fault
  // log), 1 centre (MAC, slot arbiter, keys), 2 south centre (refresh and its
  // staging SRAMs), 3 east (write path and the core reset beside its pin).
  localparam int GROUP_WEST = 0;
  localparam int GROUP_CENTRE = 1;
  localparam int GROUP_SOUTH = 2;
  localparam int GROUP_EAST = 3;

  logic [3:0] clk_grp;
  logic       clk_ring_group;
  logic       rst_core;
  logic       rst_ring;

  // The chains are stitched after placement, so scan_in has no reader here.
  assign scan_out = '0;

  // clocks and resets
  mie_test u_test (
    .clk_core  (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_grp   (clk_grp)
  );

  mie_clock_mux u_ring_clock (
    .clk0    (clk_ring),
    .clk1    (clk_grp[GROUP_WEST]),
    .select  (test_mode),
    .clk_out (clk_ring_group)
  );

  mie_reset_sync u_core_reset (
    .clk       (clk_grp[GROUP_EAST]),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  mie_reset_sync u_ring_reset (
    .clk       (clk_ring_group),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (rst_ring)
  );

  // ring and keys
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
  logic         epoch_exhausted;

  mie_ring u_ring (
    .clk_ring       (clk_ring_group),
    .rst_ring       (rst_ring),
    .scan_en        (scan_en),
    .clk_core       (clk_grp[GROUP_WEST]),
    .rst_core       (rst_core),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_node_id   (ring_node_id),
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
    .clk            (clk_grp[GROUP_CENTRE]),
    .rst            (rst_core),
    .scan_en        (scan_en),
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

  // refresh state
  logic         refresh_running;
  logic [10:0]  refresh_region;
  logic [23:0]  refresh_epoch;
  logic [23:0]  refresh_epoch_next;
  logic [39:0]  old_digest;
  logic [39:0]  new_digest;
  logic         digest_match;
  logic [13:0]  first_line;
  logic         wrapping;
  logic [13:0]  wrap_line;
  logic         wrap_new;
  logic [14:0]  new_count;
  logic [14:0]  request_count;

  // slot requests and the modify stage
  logic         read_request;
  logic [1:0]   read_index;
  logic [10:0]  read_region;
  logic [13:0]  read_line;
  logic         read_grant;
  logic [2:0]   modify_index;
  logic [511:0] read_data;
  logic [29:0]  read_addr;
  logic [7:0]   read_counter;
  logic         read_known;
  logic [23:0]  read_epoch;
  logic         read_record;
  logic [23:0]  read_record_epoch;

  logic         write_request;
  logic [2:0]   write_index;
  logic [10:0]  write_region;
  logic [13:0]  write_line;
  logic         write_waiting;
  logic         write_following;
  logic         write_grant;
  logic         write_modify;
  logic [511:0] write_data;
  logic [29:0]  write_addr;
  logic [23:0]  expected_epoch;
  logic         line_held;
  logic         line_new;
  logic         line_window;
  logic         write_absorb;
  logic [7:0]   write_counter;
  logic [23:0]  write_epoch;
  logic         write_wrap;
  logic         count_table;
  logic         count_old;
  logic         count_new;
  logic         write_fault;
  logic [2:0]   write_fault_kind;

  logic         op_request;
  logic         op_retag;
  logic [5:0]   op_slot;
  logic [13:0]  op_line;
  logic         op_grant;
  logic         op_cancel;
  logic [7:0]   refresh_counter;
  logic [23:0]  refresh_op_epoch;
  logic         start_request;
  logic         start_grant;
  logic         end_request;
  logic         end_grant;
  logic         start_valid;
  logic         start_wrapping;
  logic [10:0]  start_region;
  logic [13:0]  start_line;
  logic [23:0]  start_epoch;
  logic [39:0]  start_digest;
  logic         sweep_finished;
  logic         sweep_refused;
  logic         end_commit;

  logic         lookup_valid;
  logic [10:0]  lookup_region;
  logic [10:0]  modify_region;
  logic [23:0]  entry_epoch;
  logic [39:0]  entry_digest;
  logic         update_valid;
  logic         update_increment;
  logic [23:0]  update_epoch;
  logic [39:0]  update_digest;

  logic         absorb_valid;
  logic [1087:0] absorb_block;
  logic [7:0]   absorb_meta;
  logic         tag_valid;
  logic [55:0]  tag;
  logic [7:0]   tag_meta;

  // staging, write-backs and refresh requests
  logic         return_valid;
  logic [5:0]   return_slot;
  logic [511:0] return_data;
  logic [63:0]  return_ecc;
  logic         window_return;
  logic [5:0]   window_slot;
  logic [7:0]   window_counter;
  logic [511:0] staging_data;
  logic         staging_busy;
  logic         writeback_request;
  logic [29:0]  writeback_addr;
  logic [63:0]  writeback_ecc;
  logic         writeback_grant;
  logic         writeback_accept;
  logic         wrap_accept;
  logic [24:0]  probe_line;
  logic         probe_hit;

  // faults
  logic         read_fault;
  logic [29:0]  read_fault_addr;
  logic         line_fault;
  logic [29:0]  line_fault_addr;
  logic         slot_fault;
  logic [2:0]   slot_fault_kind;
  logic [29:0]  slot_fault_addr;
  logic [2:0]   report_kind [3];
  logic [29:0]  report_addr [3];

  logic         read_busy;
  logic         write_busy;
  logic         refresh_busy;

  mie_read_path u_read_path (
    .clk                (clk_grp[GROUP_WEST]),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .key_valid          (key_valid),
    .commit_busy        (commit_busy),
    .base               (base),
    .mc_rd_valid        (mc_rd_valid),
    .mc_rd_ready        (mc_rd_ready),
    .mc_rd_addr         (mc_rd_addr),
    .mc_rd_data         (mc_rd_data),
    .mc_rd_ecc          (mc_rd_ecc),
    .mc_rd_tag          (mc_rd_tag),
    .mc_rd_refresh      (mc_rd_refresh),
    .ee_rd_valid        (ee_rd_valid),
    .ee_rd_ready        (ee_rd_ready),
    .ee_rd_addr         (ee_rd_addr),
    .ee_rd_data         (ee_rd_data),
    .ee_rd_ctr          (ee_rd_ctr),
    .ee_rd_epoch        (ee_rd_epoch),
    .ee_rd_tag          (ee_rd_tag),
    .ee_rd_status       (ee_rd_status),
    .refresh_running    (refresh_running),
    .refresh_region     (refresh_region),
    .first_line         (first_line),
    .wrapping           (wrapping),
    .wrap_line          (wrap_line),
    .wrap_new           (wrap_new),
    .new_count          (new_count),
    .request_count      (request_count),
    .refresh_epoch      (refresh_epoch),
    .refresh_epoch_next (refresh_epoch_next),
    .return_valid       (return_valid),
    .return_slot        (return_slot),
    .return_data        (return_data),
    .return_ecc         (return_ecc),
    .window_return      (window_return),
    .window_slot        (window_slot),
    .window_counter     (window_counter),
    .read_request       (read_request),
    .read_index         (read_index),
    .read_region        (read_region),
    .read_line          (read_line),
    .read_grant         (read_grant),
    .modify_index       (modify_index[1:0]),
    .modify_data        (read_data),
    .modify_addr        (read_addr),
    .modify_counter     (read_counter),
    .modify_known       (read_known),
    .modify_epoch       (read_epoch),
    .record_valid       (read_record),
    .record_epoch       (read_record_epoch),
    .tag_valid          (tag_valid),
    .tag                (tag),
    .tag_meta           (tag_meta),
    .fault_valid        (read_fault),
    .fault_addr         (read_fault_addr),
    .busy               (read_busy)
  );

  mie_write_path u_write_path (
    .clk                (clk_grp[GROUP_EAST]),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .enable             (enable),
    .key_valid          (key_valid),
    .base               (base),
    .ee_wr_valid        (ee_wr_valid),
    .ee_wr_ready        (ee_wr_ready),
    .ee_wr_addr         (ee_wr_addr),
    .ee_wr_data         (ee_wr_data),
    .ee_wr_ctr          (ee_wr_ctr),
    .ee_wr_epoch        (ee_wr_epoch),
    .ee_wr_done         (ee_wr_done),
    .ee_wr_done_addr    (ee_wr_done_addr),
    .mc_wr_valid        (mc_wr_valid),
    .mc_wr_ready        (mc_wr_ready),
    .mc_wr_addr         (mc_wr_addr),
    .mc_wr_data         (mc_wr_data),
    .mc_wr_ecc          (mc_wr_ecc),
    .refresh_running    (refresh_running),
    .refresh_region     (refresh_region),
    .first_line         (first_line),
    .wrapping           (wrapping),
    .wrap_line          (wrap_line),
    .wrap_new           (wrap_new),
    .new_count          (new_count),
    .request_count      (request_count),
    .write_request      (write_request),
    .write_index        (write_index),
    .write_region       (write_region),
    .write_line         (write_line),
    .write_grant        (write_grant),
    .write_waiting      (write_waiting),
    .write_following    (write_following),
    .modify_valid       (write_modify),
    .modify_index       (modify_index),
    .modify_data        (write_data),
    .modify_addr        (write_addr),
    .expected_epoch     (expected_epoch),
    .line_held          (line_held),
    .line_new           (line_new),
    .line_window        (line_window),
    .modify_absorb      (write_absorb),
    .modify_counter     (write_counter),
    .modify_epoch       (write_epoch),
    .modify_wrap        (write_wrap),
    .count_table        (count_table),
    .count_old          (count_old),
    .count_new          (count_new),
    .modify_fault       (write_fault),
    .modify_fault_kind  (write_fault_kind),
    .tag_valid          (tag_valid),
    .tag                (tag),
    .tag_meta           (tag_meta),
    .probe_line         (probe_line),
    .probe_hit          (probe_hit),
    .writeback_request  (writeback_request),
    .writeback_addr     (writeback_addr),
    .writeback_ecc      (writeback_ecc),
    .staging_busy       (staging_busy),
    .staging_data       (staging_data),
    .writeback_grant    (writeback_grant),
    .writeback_accept   (writeback_accept),
    .wrap_accept        (wrap_accept),
    .busy               (write_busy)
  );

  mie_refresh u_refresh (
    .clk                (clk_grp[GROUP_SOUTH]),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .base               (base),
    .key_valid          (key_valid),
    .clear_busy         (clear_busy),
    .sweep_hold         (sweep_hold),
    .sweep_request      (sweep_request),
    .sweep_taken        (sweep_taken),
    .running            (refresh_running),
    .region             (refresh_region),
    .epoch              (refresh_epoch),
    .epoch_next         (refresh_epoch_next),
    .old_digest         (old_digest),
    .new_digest         (new_digest),
    .digest_match       (digest_match),
    .first_line         (first_line),
    .wrapping           (wrapping),
    .wrap_line          (wrap_line),
    .wrap_new           (wrap_new),
    .new_count          (new_count),
    .request_count      (request_count),
    .op_request         (op_request),
    .op_retag           (op_retag),
    .op_slot            (op_slot),
    .op_line            (op_line),
    .op_grant           (op_grant),
    .op_cancel          (op_cancel),
    .modify_counter     (refresh_counter),
    .modify_epoch       (refresh_op_epoch),
    .start_request      (start_request),
    .start_grant        (start_grant),
    .end_request        (end_request),
    .end_grant          (end_grant),
    .start_valid        (start_valid),
    .start_wrapping     (start_wrapping),
    .start_region       (start_region),
    .start_line         (start_line),
    .start_epoch        (start_epoch),
    .start_digest       (start_digest),
    .sweep_finished     (sweep_finished),
    .sweep_refused      (sweep_refused),
    .count_old          (count_old),
    .count_new          (count_new),
    .end_commit         (end_commit),
    .return_valid       (return_valid),
    .return_slot        (return_slot),
    .return_data        (return_data),
    .return_ecc         (return_ecc),
    .window_return      (window_return),
    .window_slot        (window_slot),
    .window_counter     (window_counter),
    .staging_data       (staging_data),
    .staging_busy       (staging_busy),
    .tag_valid          (tag_valid),
    .tag                (tag),
    .tag_meta           (tag_meta),
    .writeback_request  (writeback_request),
    .writeback_addr     (writeback_addr),
    .writeback_ecc      (writeback_ecc),
    .writeback_grant    (writeback_grant),
    .writeback_accept   (writeback_accept),
    .wrap_accept        (wrap_accept),
    .mc_rf_valid        (mc_rf_valid),
    .mc_rf_ready        (mc_rf_ready),
    .mc_rf_addr         (mc_rf_addr),
    .mc_rf_tag          (mc_rf_tag),
    .probe_line         (probe_line),
    .probe_hit          (probe_hit),
    .fault_valid        (line_fault),
    .fault_addr         (line_fault_addr),
    .busy               (refresh_busy)
  );

  mie_table u_table (
    .clk                (clk_grp[GROUP_WEST]),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .lookup_valid       (lookup_valid),
    .lookup_region      (lookup_region),
    .modify_region      (modify_region),
    .entry_epoch        (entry_epoch),
    .entry_digest       (entry_digest),
    .refresh_running    (refresh_running),
    .refresh_region     (refresh_region),
    .refresh_epoch      (refresh_epoch),
    .refresh_old_digest (old_digest),
    .update_valid       (update_valid),
    .update_increment   (update_increment),
    .update_epoch       (update_epoch),
    .update_digest      (update_digest),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy)
  );

  mie_slot #(
    .ROUNDS_PER_PASS (ROUNDS_PER_PASS)
  ) u_slot (
    .clk                  (clk_grp[GROUP_CENTRE]),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .key                  (key),
    .base                 (base),
    .read_request         (read_request),
    .read_index           (read_index),
    .read_region          (read_region),
    .read_line            (read_line),
    .read_grant           (read_grant),
    .modify_index         (modify_index),
    .read_data            (read_data),
    .read_addr            (read_addr),
    .read_counter         (read_counter),
    .read_known           (read_known),
    .read_epoch           (read_epoch),
    .read_record          (read_record),
    .read_record_epoch    (read_record_epoch),
    .write_request        (write_request),
    .write_index          (write_index),
    .write_region         (write_region),
    .write_line           (write_line),
    .write_waiting        (write_waiting),
    .write_following      (write_following),
    .write_grant          (write_grant),
    .write_modify         (write_modify),
    .write_data           (write_data),
    .write_addr           (write_addr),
    .expected_epoch       (expected_epoch),
    .line_held            (line_held),
    .line_new             (line_new),
    .line_window          (line_window),
    .write_absorb         (write_absorb),
    .write_counter        (write_counter),
    .write_epoch          (write_epoch),
    .write_wrap           (write_wrap),
    .write_count_table    (count_table),
    .write_fault          (write_fault),
    .write_fault_kind     (write_fault_kind),
    .refresh_running      (refresh_running),
    .refresh_region       (refresh_region),
    .refresh_epoch_next   (refresh_epoch_next),
    .refresh_new_digest   (new_digest),
    .refresh_digest_match (digest_match),
    .first_line           (first_line),
    .wrapping             (wrapping),
    .wrap_line            (wrap_line),
    .wrap_new             (wrap_new),
    .new_count            (new_count),
    .request_count        (request_count),
    .op_request           (op_request),
    .op_retag             (op_retag),
    .op_slot              (op_slot),
    .op_line              (op_line),
    .op_grant             (op_grant),
    .op_cancel            (op_cancel),
    .refresh_counter      (refresh_counter),
    .refresh_op_epoch     (refresh_op_epoch),
    .staging_data         (staging_data),
    .start_request        (start_request),
    .sweep_region         (sweep_region),
    .start_grant          (start_grant),
    .end_request          (end_request),
    .end_grant            (end_grant),
    .start_valid          (start_valid),
    .start_wrapping       (start_wrapping),
    .start_region         (start_region),
    .start_line           (start_line),
    .start_epoch          (start_epoch),
    .start_digest         (start_digest),
    .sweep_finished       (sweep_finished),
    .sweep_refused        (sweep_refused),
    .end_commit           (end_commit),
    .lookup_valid         (lookup_valid),
    .lookup_region        (lookup_region),
    .modify_region        (modify_region),
    .entry_epoch          (entry_epoch),
    .entry_digest         (entry_digest),
    .update_valid         (update_valid),
    .update_increment     (update_increment),
    .update_epoch         (update_epoch),
    .update_digest        (update_digest),
    .absorb_valid         (absorb_valid),
    .absorb_block         (absorb_block),
    .absorb_meta          (absorb_meta),
    .fault_valid          (slot_fault),
    .fault_kind           (slot_fault_kind),
    .fault_addr           (slot_fault_addr),
    .engine_busy          (read_busy || write_busy || refresh_busy),
    .engine_idle          (engine_idle)
  );

  mie_mac #(
    .ROUNDS_PER_PASS (ROUNDS_PER_PASS),
    .META_WIDTH      (8)
  ) u_mac (
    .clk          (clk_grp[GROUP_CENTRE]),
    .rst          (rst_core),
    .absorb_valid (absorb_valid),
    .absorb_block (absorb_block),
    .absorb_meta  (absorb_meta),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .tag_meta     (tag_meta)
  );

  // fault log
  assign report_kind[0] = 3'd1;
  assign report_addr[0] = read_fault_addr;
  assign report_kind[1] = 3'd2;
  assign report_addr[1] = line_fault_addr;
  assign report_kind[2] = slot_fault_kind;
  assign report_addr[2] = slot_fault_addr;

  mie_fault #(
    .NUM_SOURCES (3)
  ) u_fault (
    .clk             (clk_grp[GROUP_WEST]),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .fault_clear     (fault_clear),
    .irq_enable      (irq_enable),
    .report_valid    ({slot_fault, line_fault, read_fault}),
    .report_kind     (report_kind),
    .report_addr     (report_addr),
    .fault_count     (fault_count),
    .fault_kind      (fault_kind),
    .fault_addr      (fault_addr),
    .epoch_exhausted (epoch_exhausted),
    .irq_fault       (irq_fault)
  );

  // core half of STATUS, the ring fills bits 1 to 3
  assign status = {epoch_exhausted, clear_busy, engine_idle, refresh_running, 3'b000, key_valid};

endmodule
