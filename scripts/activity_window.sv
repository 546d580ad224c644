module activity_window (
  input logic measure_on,
  input logic refresh_active
);
  bit recording = 0;
  realtime opened;

  // The refresh run ends with 20,000 cycles of saturated demand beside a
  // sweep, the only window of the bench with every MAC slot busy. The toggle
  // counts are cleared where it opens and the run ends where it closes, so the
  // counts written at the end are the window's.
  always @(posedge measure_on)
    if (refresh_active && !recording) begin
      recording = 1;
      opened = $realtime;
      $c("Verilated::threadContextp()->coveragep()->forcePerInstance(true);");
      $c("Verilated::threadContextp()->coveragep()->zero();");
      $display("activity: window opens at %0.3f ns", opened);
    end

  // The bench's own end-of-run checks come after the window and do not run.
  always @(negedge measure_on)
    if (recording) begin
      $display("activity: window closes at %0.3f ns, %0.3f ns long", $realtime, $realtime - opened);
      $display("activity: bench errors %0d", mie_tb.error_count);
      $finish;
    end
endmodule

bind mie_tb activity_window activity_window (
  .measure_on(measure_on),
  .refresh_active(refresh_active)
);
