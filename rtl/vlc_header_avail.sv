module vlc_header_avail (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] mb_addr,
  input  logic [15:0] slice_actual,
  input  logic [15:0] slice_assumed,
  input  logic        intra,
  input  logic [7:0]  column,
  input  logic [7:0]  last_column,
  input  logic [8:0]  width,
  output logic [3:0]  avail,
  output logic        stale
);

  // bit 3 A, bit 2 B, bit 1 C, bit 0 D
  function automatic logic [3:0] neighbours(input logic [16:0] distance,
                                            input logic        left_edge,
                                            input logic        right_edge,
                                            input logic [8:0]  row_length);
    logic signed [17:0] gap;
    logic signed [17:0] row;
    gap = signed'({1'b0, distance});
    row = signed'({9'd0, row_length});
    neighbours[3] = !left_edge && gap >= 18'sd1;
    neighbours[2] = gap >= row;
    neighbours[1] = !right_edge && gap >= row - 18'sd1;
    neighbours[0] = !left_edge && gap >= row + 18'sd1;
  endfunction

  logic [16:0] distance_actual;
  logic [16:0] distance_assumed;
  logic        left_edge;
  logic        right_edge;
  logic [3:0]  avail_actual;
  logic [3:0]  avail_assumed;

  // a negative distance reads as a large unsigned one, so it is cut off first
  assign distance_actual = {1'b0, mb_addr} - {1'b0, slice_actual};
  assign distance_assumed = {1'b0, mb_addr} - {1'b0, slice_assumed};
  assign left_edge = column == 8'd0;
  assign right_edge = column == last_column;
  assign avail_actual = distance_actual[16] ? 4'd0
                      : neighbours(distance_actual, left_edge, right_edge, width);
  assign avail_assumed = distance_assumed[16] ? 4'd0
                       : neighbours(distance_assumed, left_edge, right_edge, width);

  always_ff @(posedge clk) begin
    if (load) begin
      avail <= avail_actual;
      stale <= intra && avail_actual != avail_assumed;
    end
  end

endmodule
