module vlc_header_nc (
  input  logic             clk,
  input  logic             load,
  input  logic [15:0][4:0] tc_luma,
  input  logic [2:0][4:0]  tc_cb,
  input  logic [2:0][4:0]  tc_cr,
  input  logic             avail_left,
  input  logic             avail_above,
  input  logic [3:0][4:0]  left_luma,
  input  logic [1:0][4:0]  left_cb,
  input  logic [1:0][4:0]  left_cr,
  input  logic [3:0][4:0]  above_luma,
  input  logic [1:0][4:0]  above_cb,
  input  logic [1:0][4:0]  above_cr,
  input  logic [4:0]       nblocks,
  input  logic [26:0][4:0] loc,
  output logic [26:0][4:0] nc
);

  function automatic logic [4:0] predict(input logic       has_left,
                                         input logic [4:0] left,
                                         input logic       has_above,
                                         input logic [4:0] above);
    if (has_left && has_above) begin
      predict = 5'(({1'b0, left} + {1'b0, above} + 6'd1) >> 1);
    end else if (has_left) begin
      predict = left;
    end else if (has_above) begin
      predict = above;
    end else begin
      predict = 5'd0;
    end
  endfunction

  // nC by place: 0 to 15 luma, 16 to 23 chroma AC, 26 Intra16x16 DC. The
  // above availability comes a cycle after the rest, so the places on the
  // top edge are also kept without the above neighbour and chosen at the load.
  logic [15:0][4:0] luma_next;
  logic [26:0][4:0] table_next;
  logic [26:0][4:0] by_place;
  logic [7:0][4:0]  alone_next;
  logic [7:0][4:0]  alone;
  logic [26:0][4:0] placed;

  function automatic int block_at(input int x, input int y);
    block_at = 8 * (y / 2) + 4 * (x / 2) + 2 * (y % 2) + x % 2;
  endfunction

  for (genvar b = 0; b < 16; b++) begin : g_luma
    localparam int X = 2 * ((b >> 2) & 1) + (b & 1);
    localparam int Y = 2 * ((b >> 3) & 1) + ((b >> 1) & 1);
    if (X > 0 && Y > 0) begin : g_inner
      assign luma_next[b] = predict(1'b1, tc_luma[block_at(X - 1, Y)], 1'b1, tc_luma[block_at(X, Y - 1)]);
    end else if (X > 0) begin : g_top
      assign luma_next[b] = predict(1'b1, tc_luma[block_at(X - 1, Y)], 1'b1, above_luma[X]);
    end else if (Y > 0) begin : g_left
      assign luma_next[b] = predict(avail_left, left_luma[Y], 1'b1, tc_luma[block_at(X, Y - 1)]);
    end else begin : g_corner
      assign luma_next[b] = predict(avail_left, left_luma[0], 1'b1, above_luma[0]);
    end
  end

  assign table_next[16] = predict(avail_left, left_cb[0], 1'b1, above_cb[0]);
  assign table_next[17] = predict(1'b1, tc_cb[0], 1'b1, above_cb[1]);
  assign table_next[18] = predict(avail_left, left_cb[1], 1'b1, tc_cb[0]);
  assign table_next[19] = predict(1'b1, tc_cb[2], 1'b1, tc_cb[1]);
  assign table_next[20] = predict(avail_left, left_cr[0], 1'b1, above_cr[0]);
  assign table_next[21] = predict(1'b1, tc_cr[0], 1'b1, above_cr[1]);
  assign table_next[22] = predict(avail_left, left_cr[1], 1'b1, tc_cr[0]);
  assign table_next[23] = predict(1'b1, tc_cr[2], 1'b1, tc_cr[1]);
  assign table_next[15:0] = luma_next;
  assign table_next[25:24] = '0;
  assign table_next[26] = luma_next[0];

  // without the above neighbour a top place takes its left one alone
  assign alone_next[0] = avail_left ? left_luma[0] : 5'd0;
  assign alone_next[1] = tc_luma[0];
  assign alone_next[2] = tc_luma[1];
  assign alone_next[3] = tc_luma[4];
  assign alone_next[4] = avail_left ? left_cb[0] : 5'd0;
  assign alone_next[5] = tc_cb[0];
  assign alone_next[6] = avail_left ? left_cr[0] : 5'd0;
  assign alone_next[7] = tc_cr[0];

  always_ff @(posedge clk) begin
    by_place <= table_next;
    alone <= alone_next;
  end

  always_comb begin
    placed = by_place;
    if (!avail_above) begin
      placed[0] = alone[0];
      placed[1] = alone[1];
      placed[4] = alone[2];
      placed[5] = alone[3];
      placed[16] = alone[4];
      placed[17] = alone[5];
      placed[20] = alone[6];
      placed[21] = alone[7];
      placed[26] = alone[0];
    end
  end

  // Block k can hold only some places under the block order (a luma place
  // of the same index mod 4 and not below k, the next place in Intra16x16,
  // a chroma AC place after at least two blocks), so only those are decoded.
  // Chroma DC and absent blocks read 0.
  function automatic bit reachable(input int k, input int place);
    if (place < 16) begin
      reachable = (place % 4 == k % 4 && place >= k) || place == k - 1;
    end else if (place < 24) begin
      reachable = k - (place - 16) >= 2 && k - (place - 16) <= 19;
    end else begin
      reachable = place == 26 && k == 0;
    end
  endfunction

  for (genvar k = 0; k < 27; k++) begin : g_block
    logic [4:0] chosen;

    always_comb begin
      chosen = 5'd0;
      for (int place = 0; place < 27; place++) begin
        if (reachable(k, place) && loc[k] == 5'(place)) begin
          chosen = chosen | placed[place];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        nc[k] <= 5'(k) < nblocks ? chosen : 5'd0;
      end
    end
  end

endmodule
