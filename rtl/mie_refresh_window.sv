module mie_refresh_window (
  input  logic        running,
  input  logic [10:0] region,
  input  logic [13:0] first_line,
  input  logic        wrapping,
  input  logic [13:0] wrap_line,
  input  logic        wrap_new,
  input  logic [14:0] new_count,
  input  logic [14:0] request_count,
  input  logic [10:0] line_region,
  input  logic [13:0] line,
  output logic        in_region,
  output logic        line_new,
  output logic        line_window
);

  logic [14:0] index;
  logic        wrap_match;
  logic        before_new;
  logic        before_request;

  // sweep index of the line, counted from the first swept line
  assign index = {1'b0, line - first_line};
  assign wrap_match = wrapping && line == wrap_line;
  assign before_new = index < new_count;
  assign before_request = index < request_count;

  assign in_region = running && line_region == region;
  assign line_new = in_region && (wrap_match ? wrap_new : before_new);
  assign line_window = in_region && (wrap_match ? !wrap_new : !before_new && before_request);

endmodule
