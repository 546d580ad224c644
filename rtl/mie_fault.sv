module mie_fault #(
  parameter int NUM_SOURCES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   fault_clear,
  input  logic                   irq_enable,
  input  logic [NUM_SOURCES-1:0] report_valid,
  input  logic [2:0]             report_kind [NUM_SOURCES],
  input  logic [29:0]            report_addr [NUM_SOURCES],
  output logic [15:0]            fault_count,
  output logic [2:0]             fault_kind,
  output logic [29:0]            fault_addr,
  output logic                   epoch_exhausted,
  output logic                   irq_fault
);

  localparam logic [2:0] KIND_EPOCH_EXHAUSTED = 3'd4;
  localparam int NUMBER_WIDTH = $clog2(NUM_SOURCES + 1);

  logic [NUMBER_WIDTH-1:0] report_number;
  logic                    first_valid;
  logic [2:0]              first_kind;
  logic [29:0]             first_addr;
  logic                    exhausted_report;
  logic [15:0]             count_base;
  logic [16:0]             count_sum;
  logic [15:0]             count_next;
  logic                    log_first;
  logic                    first_clk;

  // reports of this cycle, the lowest source first
  always_comb begin
    report_number = '0;
    first_valid = 1'b0;
    first_kind = '0;
    first_addr = '0;
    exhausted_report = 1'b0;
    for (int i = NUM_SOURCES - 1; i >= 0; i--) begin
      if (report_valid[i]) begin
        report_number = report_number + 1'b1;
        first_valid = 1'b1;
        first_kind = report_kind[i];
        first_addr = report_addr[i];
        if (report_kind[i] == KIND_EPOCH_EXHAUSTED) begin
          exhausted_report = 1'b1;
        end
      end
    end
  end

  // A clear and a report in the same cycle leave the report counted, so no
  // fault is lost to a clear.
  assign count_base = fault_clear ? 16'd0 : fault_count;
  assign count_sum = {1'b0, count_base} + 17'(report_number);
  assign count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];
  assign log_first = count_base == 16'd0 && first_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_count <= '0;
      epoch_exhausted <= 1'b0;
      irq_fault <= 1'b0;
    end else begin
      fault_count <= count_next;
      epoch_exhausted <= (epoch_exhausted && !fault_clear) || exhausted_report;
      irq_fault <= count_next != 16'd0 && irq_enable;
    end
  end

  // first fault since the clear
  mie_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (rst || fault_clear || log_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (rst || !log_first) begin
      fault_kind <= '0;
      fault_addr <= '0;
    end else begin
      fault_kind <= first_kind;
      fault_addr <= first_addr;
    end
  end

endmodule
