module mie_keys (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         commit_request,
  input  logic [255:0] commit_key,
  input  logic [4:0]   commit_base,
  input  logic         enable,
  input  logic         engine_idle,
  output logic         commit_done,
  output logic [255:0] key,
  output logic [4:0]   base,
  output logic         key_valid,
  output logic         clear_start,
  input  logic         clear_busy,
  output logic         commit_busy,
  output logic         sweep_hold
);

  // A ring reset clears the key words and the request at one ring edge, and the
  // fall arrives here within three edges. The request is checked for more than
  // two ring cycles after the capture, so a shadow taken while the words changed
  // is never loaded.
  localparam int CONFIRM_CYCLES = 24;

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM,
    CLEAR_START,
    CLEAR,
    DONE
  } state_t;

  state_t       state;
  logic [4:0]   confirm_count;
  logic         confirmed;
  logic         request_lost;
  logic         wanted;
  logic         settled;
  logic         capture;
  logic         load;
  logic         shadow_clk;
  logic [255:0] shadow_key;
  logic [4:0]   shadow_base;
  logic         key_clk;

  // engine_idle shows the engine as it was two edges earlier. A commit is taken
  // only after three cycles of a disabled engine with a request, by when the
  // write port is closed and sweep starts are held, so only returns can still
  // enter unseen. mc_rd_ready falls one edge after the capture.
  assign wanted = commit_request && !enable;
  assign capture = state == IDLE && wanted && settled && engine_idle;
  assign confirmed = confirm_count == 5'(CONFIRM_CYCLES - 1);
  assign load = state == CONFIRM && wanted && confirmed && engine_idle;

  // commit sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      confirm_count <= '0;
      request_lost <= 1'b0;
      sweep_hold <= 1'b0;
      settled <= 1'b0;
      commit_busy <= 1'b0;
      key_valid <= 1'b0;
      clear_start <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      sweep_hold <= wanted;
      settled <= sweep_hold && wanted;
      clear_start <= load;
      case (state)
        IDLE: begin
          confirm_count <= '0;
          request_lost <= 1'b0;
          if (capture) begin
            commit_busy <= 1'b1;
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          // Returns accepted up to the edge after the capture drain under the
          // old key before the load.
          if (!confirmed) begin
            confirm_count <= confirm_count + 5'd1;
          end
          if (!wanted) begin
            commit_busy <= 1'b0;
            state <= IDLE;
          end else if (load) begin
            commit_busy <= 1'b0;
            key_valid <= 1'b0;
            state <= CLEAR_START;
          end
        end
        CLEAR_START: begin
          if (!commit_request) begin
            request_lost <= 1'b1;
          end
          if (clear_busy) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (!commit_request) begin
            request_lost <= 1'b1;
          end
          if (!clear_busy) begin
            key_valid <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          // A request that fell during the clear may already belong to a new
          // commit, which must not be answered with this one's completion.
          if (commit_request && !request_lost) begin
            commit_done <= 1'b1;
          end else begin
            commit_done <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // shadow of the ring's key and base
  mie_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_key <= commit_key;
    shadow_base <= commit_base;
  end

  // core copies
  mie_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (rst) begin
      key <= '0;
      base <= '0;
    end else begin
      key <= shadow_key;
      base <= shadow_base;
    end
  end

endmodule
