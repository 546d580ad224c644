module mie_mac #(
  parameter int ROUNDS_PER_PASS = 3,
  parameter int META_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  absorb_valid,
  input  logic [1087:0]         absorb_block,
  input  logic [META_WIDTH-1:0] absorb_meta,
  output logic                  tag_valid,
  output logic [55:0]           tag,
  output logic [META_WIDTH-1:0] tag_meta
);

  localparam int PASSES = 12 / ROUNDS_PER_PASS;
  localparam int LATENCY = 2 * PASSES;
  localparam int PASS_WIDTH = PASSES > 1 ? $clog2(PASSES) : 1;

  logic                  stage1_valid;
  logic [PASS_WIDTH-1:0] stage1_pass;
  logic [META_WIDTH-1:0] stage1_meta;
  logic [1599:0]         stage1_state;

  logic                  stage2_valid;
  logic [PASS_WIDTH-1:0] stage2_pass;
  logic [META_WIDTH-1:0] stage2_meta;
  logic [1599:0]         stage2_state;

  logic                  last_pass;
  logic                  recirculate;
  logic                  entry_valid;
  logic [PASS_WIDTH-1:0] entry_pass;
  logic [META_WIDTH-1:0] entry_meta;
  logic [1599:0]         entry_state;
  logic [1599:0]         stage1_next;
  logic [1599:0]         stage2_next;

  // absorb multiplexer
  assign last_pass = stage2_pass == PASS_WIDTH'(PASSES - 1);
  assign recirculate = stage2_valid && !last_pass;
  assign entry_valid = absorb_valid || recirculate;
  assign entry_pass = absorb_valid ? '0 : stage2_pass + 1'b1;
  assign entry_meta = absorb_valid ? absorb_meta : stage2_meta;
  assign entry_state = absorb_valid ? {512'b0, absorb_block} : stage2_state;

  // stage 1
  mie_mac_stage #(
    .ROUNDS_PER_PASS (ROUNDS_PER_PASS),
    .FIRST_STEP      (0),
    .PASS_WIDTH      (PASS_WIDTH)
  ) u_stage1 (
    .pass      (entry_pass),
    .state_in  (entry_state),
    .state_out (stage1_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pass <= entry_pass;
    stage1_meta <= entry_meta;
    stage1_state <= stage1_next;
  end

  // stage 2
  mie_mac_stage #(
    .ROUNDS_PER_PASS (ROUNDS_PER_PASS),
    .FIRST_STEP      (ROUNDS_PER_PASS),
    .PASS_WIDTH      (PASS_WIDTH)
  ) u_stage2 (
    .pass      (stage1_pass),
    .state_in  (stage1_state),
    .state_out (stage2_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pass <= stage1_pass;
    stage2_meta <= stage1_meta;
    stage2_state <= stage2_next;
  end

  // tag
  assign tag_valid = stage2_valid && last_pass;
  assign tag = stage2_state[55:0];
  assign tag_meta = stage2_meta;

  // The slot arbiter may absorb only into a free phase, because the absorb
  // multiplexer would otherwise drop the line that stage 2 sends back.
  absorb_into_free_phase: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) absorb_valid |-> !recirculate
  ) else $error("mie_mac: absorb while stage 2 holds a line that needs another pass");

endmodule
