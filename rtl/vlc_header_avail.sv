module vlc_header_avail (
  input  logic        clk,
  input  logic [3:0]  step,
  input  logic [15:0] mb_addr,
  input  logic [15:0] slice_actual,
  input  logic [15:0] slice_assumed,
  input  logic        intra,
  input  logic [7:0]  column,
  input  logic [7:0]  last_column,
  input  logic [8:0]  width,
  input  logic [15:0] left_slice,
  input  logic [15:0] above_left_slice,
  input  logic [15:0] above_slice,
  input  logic [15:0] above_right_slice,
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

  // assumed availability from addresses, distance at step 3 and pattern at step 4
  logic [16:0] distance_next;
  logic [16:0] distance_assumed;
  logic        left_edge;
  logic        right_edge;
  logic        top_row;
  logic [3:0]  avail_assumed;

  // a negative distance reads as a large unsigned one, so it is cut off first
  assign distance_next = {1'b0, mb_addr} - {1'b0, slice_assumed};
  assign left_edge = column == 8'd0;
  assign right_edge = column == last_column;
  assign top_row = mb_addr < {7'd0, width};

  always_ff @(posedge clk) begin
    if (step == 4'd3) begin
      distance_assumed <= distance_next;
    end
    if (step == 4'd4) begin
      avail_assumed <= distance_assumed[16] ? 4'd0
                     : neighbours(distance_assumed, left_edge, right_edge, width);
    end
  end

  // Actual availability from the stored slice starts: a neighbour inside the
  // picture is available when its slice start is that of this macroblock.
  // A and D are compared at step 3 from the left and above-left registers,
  // B at step 4 from the above word, and C from step 5 on from the
  // above-right word, without a register so that the prediction of the
  // first partition keeps its step.
  logic has_above;
  logic has_above_right;
  logic avail_a;
  logic avail_b;
  logic avail_c;
  logic avail_d;

  always_ff @(posedge clk) begin
    if (step == 4'd3) begin
      has_above <= !top_row;
      has_above_right <= !top_row && !right_edge;
      avail_a <= !left_edge && left_slice == slice_actual;
      avail_d <= !top_row && !left_edge && above_left_slice == slice_actual;
    end
    if (step == 4'd4) begin
      avail_b <= has_above && above_slice == slice_actual;
    end
  end

  assign avail_c = has_above_right && above_right_slice == slice_actual;
  assign avail = {avail_a, avail_b, avail_c, avail_d};

  // stale check against the availability that the record's slice_mb assumes
  always_ff @(posedge clk) begin
    if (step == 4'd5) begin
      stale <= intra && avail != avail_assumed;
    end
  end

endmodule
