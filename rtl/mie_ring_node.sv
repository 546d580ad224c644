module mie_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] in_data,
  input  logic        in_frame,
  input  logic [4:0]  node_id,
  output logic [15:0] out_data,
  output logic        out_frame,
  output logic        write_strobe,
  output logic [7:0]  register_address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  logic       request_hit;
  logic       data_expected;
  logic       data_word;
  logic       header_hit;
  logic       header_read;
  logic [7:0] header_address;

  // header decode
  assign request_hit = !in_data[15] && in_data[13:9] == node_id;

  always_ff @(posedge clk) begin
    if (in_frame) begin
      header_hit <= request_hit;
      header_read <= in_data[14];
      header_address <= in_data[7:0];
    end
  end

  // data word of a request to this node
  assign data_word = data_expected && !in_frame && header_hit;
  assign write_strobe = data_word && !header_read;
  assign register_address = header_address;
  assign write_data = in_data;

  // output word
  always_ff @(posedge clk) begin
    if (rst) begin
      data_expected <= 1'b0;
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      data_expected <= in_frame;
      out_frame <= in_frame;
      if (in_frame && request_hit) begin
        out_data <= {1'b1, in_data[14:0]};
      end else if (data_word && header_read) begin
        out_data <= read_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
