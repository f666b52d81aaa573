module vlc_header_intra (
  input  logic             clk,
  input  logic [15:0][3:0] modes,
  input  logic             avail_left,
  input  logic             avail_above,
  input  logic [3:0][3:0]  left_modes,
  input  logic [3:0][3:0]  above_modes,
  output logic [1:0][31:0] group_bits,
  output logic [1:0][5:0]  group_length
);

  function automatic int block_at(input int x, input int y);
    block_at = 8 * (y / 2) + 4 * (x / 2) + 2 * (y % 2) + x % 2;
  endfunction

  // predicted mode of each block, clause 8.3.1.1
  logic [15:0][3:0] mode_left;
  logic [15:0][3:0] mode_above;
  logic [15:0]      dc_only;
  logic [15:0]      same_next;
  logic [15:0][2:0] rem_next;
  logic [15:0]      same;
  logic [15:0][2:0] rem;

  for (genvar b = 0; b < 16; b++) begin : g_block
    localparam int X = 2 * ((b >> 2) & 1) + (b & 1);
    localparam int Y = 2 * ((b >> 3) & 1) + ((b >> 1) & 1);
    logic [3:0] predicted;

    if (X > 0) begin : g_inner_left
      assign mode_left[b] = modes[block_at(X - 1, Y)];
    end else begin : g_edge_left
      assign mode_left[b] = left_modes[Y];
    end

    if (Y > 0) begin : g_inner_above
      assign mode_above[b] = modes[block_at(X, Y - 1)];
    end else begin : g_edge_above
      assign mode_above[b] = above_modes[X];
    end

    assign dc_only[b] = (X == 0 && !avail_left) || (Y == 0 && !avail_above);
    assign predicted = dc_only[b] ? 4'd2
                     : mode_left[b] < mode_above[b] ? mode_left[b] : mode_above[b];
    assign same_next[b] = modes[b] == predicted;
    assign rem_next[b] = modes[b] < predicted ? modes[b][2:0] : 3'(modes[b] - 4'd1);
  end

  always_ff @(posedge clk) begin
    same <= same_next;
    rem <= rem_next;
  end

  // prev_intra4x4_pred_mode_flag and rem_intra4x4_pred_mode, eight blocks a group
  function automatic logic [37:0] join_group(input logic [7:0]      flags,
                                             input logic [7:0][2:0] rems);
    logic [31:0] bits;
    logic [5:0]  length;
    bits = 32'd0;
    length = 6'd0;
    for (int i = 0; i < 8; i++) begin
      if (flags[i]) begin
        bits = {bits[30:0], 1'b1};
        length = length + 6'd1;
      end else begin
        bits = {bits[27:0], 1'b0, rems[i]};
        length = length + 6'd4;
      end
    end
    join_group = {length, bits};
  endfunction

  always_ff @(posedge clk) begin
    {group_length[0], group_bits[0]} <= join_group(same[7:0], rem[7:0]);
    {group_length[1], group_bits[1]} <= join_group(same[15:8], rem[15:8]);
  end

endmodule
