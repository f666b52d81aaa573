module vlc_lane_coeff_token (
    input  logic [4:0]  total,
    input  logic [1:0]  trailing,
    input  logic [2:0]  table_select,
    output logic [15:0] word,
    output logic [4:0]  length
);

  // coeff_token by Table 9-5 of the H.264 Recommendation
  // columns 0 to 2 are the variable-length codes for nC below 8, column 3 is
  // the 6-bit fixed-length code and column 4 is chroma DC (nC = -1)

  function automatic logic [20:0] token(input int size, input logic [15:0] bits);
    return {5'(size), bits << (16 - size)};
  endfunction

  logic [20:0] entry;

  always_comb begin
    entry = '0;
    if (table_select == 3'd3) begin
      if (total == 5'd0)
        entry = token(6, 16'b000011);
      else
        entry = token(6, {10'b0, 4'(total - 5'd1), trailing});
    end else begin
      case ({table_select, total, trailing})
        // 0 <= nC < 2
        {3'd0, 5'd0, 2'd0}: entry = token(1, 16'b1);
        {3'd0, 5'd1, 2'd0}: entry = token(6, 16'b000101);
        {3'd0, 5'd1, 2'd1}: entry = token(2, 16'b01);
        {3'd0, 5'd2, 2'd0}: entry = token(8, 16'b00000111);
        {3'd0, 5'd2, 2'd1}: entry = token(6, 16'b000100);
        {3'd0, 5'd2, 2'd2}: entry = token(3, 16'b001);
        {3'd0, 5'd3, 2'd0}: entry = token(9, 16'b000000111);
        {3'd0, 5'd3, 2'd1}: entry = token(8, 16'b00000110);
        {3'd0, 5'd3, 2'd2}: entry = token(7, 16'b0000101);
        {3'd0, 5'd3, 2'd3}: entry = token(5, 16'b00011);
        {3'd0, 5'd4, 2'd0}: entry = token(10, 16'b0000000111);
        {3'd0, 5'd4, 2'd1}: entry = token(9, 16'b000000110);
        {3'd0, 5'd4, 2'd2}: entry = token(8, 16'b00000101);
        {3'd0, 5'd4, 2'd3}: entry = token(6, 16'b000011);
        {3'd0, 5'd5, 2'd0}: entry = token(11, 16'b00000000111);
        {3'd0, 5'd5, 2'd1}: entry = token(10, 16'b0000000110);
        {3'd0, 5'd5, 2'd2}: entry = token(9, 16'b000000101);
        {3'd0, 5'd5, 2'd3}: entry = token(7, 16'b0000100);
        {3'd0, 5'd6, 2'd0}: entry = token(13, 16'b0000000001111);
        {3'd0, 5'd6, 2'd1}: entry = token(11, 16'b00000000110);
        {3'd0, 5'd6, 2'd2}: entry = token(10, 16'b0000000101);
        {3'd0, 5'd6, 2'd3}: entry = token(8, 16'b00000100);
        {3'd0, 5'd7, 2'd0}: entry = token(13, 16'b0000000001011);
        {3'd0, 5'd7, 2'd1}: entry = token(13, 16'b0000000001110);
        {3'd0, 5'd7, 2'd2}: entry = token(11, 16'b00000000101);
        {3'd0, 5'd7, 2'd3}: entry = token(9, 16'b000000100);
        {3'd0, 5'd8, 2'd0}: entry = token(13, 16'b0000000001000);
        {3'd0, 5'd8, 2'd1}: entry = token(13, 16'b0000000001010);
        {3'd0, 5'd8, 2'd2}: entry = token(13, 16'b0000000001101);
        {3'd0, 5'd8, 2'd3}: entry = token(10, 16'b0000000100);
        {3'd0, 5'd9, 2'd0}: entry = token(14, 16'b00000000001111);
        {3'd0, 5'd9, 2'd1}: entry = token(14, 16'b00000000001110);
        {3'd0, 5'd9, 2'd2}: entry = token(13, 16'b0000000001001);
        {3'd0, 5'd9, 2'd3}: entry = token(11, 16'b00000000100);
        {3'd0, 5'd10, 2'd0}: entry = token(14, 16'b00000000001011);
        {3'd0, 5'd10, 2'd1}: entry = token(14, 16'b00000000001010);
        {3'd0, 5'd10, 2'd2}: entry = token(14, 16'b00000000001101);
        {3'd0, 5'd10, 2'd3}: entry = token(13, 16'b0000000001100);
        {3'd0, 5'd11, 2'd0}: entry = token(15, 16'b000000000001111);
        {3'd0, 5'd11, 2'd1}: entry = token(15, 16'b000000000001110);
        {3'd0, 5'd11, 2'd2}: entry = token(14, 16'b00000000001001);
        {3'd0, 5'd11, 2'd3}: entry = token(14, 16'b00000000001100);
        {3'd0, 5'd12, 2'd0}: entry = token(15, 16'b000000000001011);
        {3'd0, 5'd12, 2'd1}: entry = token(15, 16'b000000000001010);
        {3'd0, 5'd12, 2'd2}: entry = token(15, 16'b000000000001101);
        {3'd0, 5'd12, 2'd3}: entry = token(14, 16'b00000000001000);
        {3'd0, 5'd13, 2'd0}: entry = token(16, 16'b0000000000001111);
        {3'd0, 5'd13, 2'd1}: entry = token(15, 16'b000000000000001);
        {3'd0, 5'd13, 2'd2}: entry = token(15, 16'b000000000001001);
        {3'd0, 5'd13, 2'd3}: entry = token(15, 16'b000000000001100);
        {3'd0, 5'd14, 2'd0}: entry = token(16, 16'b0000000000001011);
        {3'd0, 5'd14, 2'd1}: entry = token(16, 16'b0000000000001110);
        {3'd0, 5'd14, 2'd2}: entry = token(16, 16'b0000000000001101);
        {3'd0, 5'd14, 2'd3}: entry = token(15, 16'b000000000001000);
        {3'd0, 5'd15, 2'd0}: entry = token(16, 16'b0000000000000111);
        {3'd0, 5'd15, 2'd1}: entry = token(16, 16'b0000000000001010);
        {3'd0, 5'd15, 2'd2}: entry = token(16, 16'b0000000000001001);
        {3'd0, 5'd15, 2'd3}: entry = token(16, 16'b0000000000001100);
        {3'd0, 5'd16, 2'd0}: entry = token(16, 16'b0000000000000100);
        {3'd0, 5'd16, 2'd1}: entry = token(16, 16'b0000000000000110);
        {3'd0, 5'd16, 2'd2}: entry = token(16, 16'b0000000000000101);
        {3'd0, 5'd16, 2'd3}: entry = token(16, 16'b0000000000001000);
        // 2 <= nC < 4
        {3'd1, 5'd0, 2'd0}: entry = token(2, 16'b11);
        {3'd1, 5'd1, 2'd0}: entry = token(6, 16'b001011);
        {3'd1, 5'd1, 2'd1}: entry = token(2, 16'b10);
        {3'd1, 5'd2, 2'd0}: entry = token(6, 16'b000111);
        {3'd1, 5'd2, 2'd1}: entry = token(5, 16'b00111);
        {3'd1, 5'd2, 2'd2}: entry = token(3, 16'b011);
        {3'd1, 5'd3, 2'd0}: entry = token(7, 16'b0000111);
        {3'd1, 5'd3, 2'd1}: entry = token(6, 16'b001010);
        {3'd1, 5'd3, 2'd2}: entry = token(6, 16'b001001);
        {3'd1, 5'd3, 2'd3}: entry = token(4, 16'b0101);
        {3'd1, 5'd4, 2'd0}: entry = token(8, 16'b00000111);
        {3'd1, 5'd4, 2'd1}: entry = token(6, 16'b000110);
        {3'd1, 5'd4, 2'd2}: entry = token(6, 16'b000101);
        {3'd1, 5'd4, 2'd3}: entry = token(4, 16'b0100);
        {3'd1, 5'd5, 2'd0}: entry = token(8, 16'b00000100);
        {3'd1, 5'd5, 2'd1}: entry = token(7, 16'b0000110);
        {3'd1, 5'd5, 2'd2}: entry = token(7, 16'b0000101);
        {3'd1, 5'd5, 2'd3}: entry = token(5, 16'b00110);
        {3'd1, 5'd6, 2'd0}: entry = token(9, 16'b000000111);
        {3'd1, 5'd6, 2'd1}: entry = token(8, 16'b00000110);
        {3'd1, 5'd6, 2'd2}: entry = token(8, 16'b00000101);
        {3'd1, 5'd6, 2'd3}: entry = token(6, 16'b001000);
        {3'd1, 5'd7, 2'd0}: entry = token(11, 16'b00000001111);
        {3'd1, 5'd7, 2'd1}: entry = token(9, 16'b000000110);
        {3'd1, 5'd7, 2'd2}: entry = token(9, 16'b000000101);
        {3'd1, 5'd7, 2'd3}: entry = token(6, 16'b000100);
        {3'd1, 5'd8, 2'd0}: entry = token(11, 16'b00000001011);
        {3'd1, 5'd8, 2'd1}: entry = token(11, 16'b00000001110);
        {3'd1, 5'd8, 2'd2}: entry = token(11, 16'b00000001101);
        {3'd1, 5'd8, 2'd3}: entry = token(7, 16'b0000100);
        {3'd1, 5'd9, 2'd0}: entry = token(12, 16'b000000001111);
        {3'd1, 5'd9, 2'd1}: entry = token(11, 16'b00000001010);
        {3'd1, 5'd9, 2'd2}: entry = token(11, 16'b00000001001);
        {3'd1, 5'd9, 2'd3}: entry = token(9, 16'b000000100);
        {3'd1, 5'd10, 2'd0}: entry = token(12, 16'b000000001011);
        {3'd1, 5'd10, 2'd1}: entry = token(12, 16'b000000001110);
        {3'd1, 5'd10, 2'd2}: entry = token(12, 16'b000000001101);
        {3'd1, 5'd10, 2'd3}: entry = token(11, 16'b00000001100);
        {3'd1, 5'd11, 2'd0}: entry = token(12, 16'b000000001000);
        {3'd1, 5'd11, 2'd1}: entry = token(12, 16'b000000001010);
        {3'd1, 5'd11, 2'd2}: entry = token(12, 16'b000000001001);
        {3'd1, 5'd11, 2'd3}: entry = token(11, 16'b00000001000);
        {3'd1, 5'd12, 2'd0}: entry = token(13, 16'b0000000001111);
        {3'd1, 5'd12, 2'd1}: entry = token(13, 16'b0000000001110);
        {3'd1, 5'd12, 2'd2}: entry = token(13, 16'b0000000001101);
        {3'd1, 5'd12, 2'd3}: entry = token(12, 16'b000000001100);
        {3'd1, 5'd13, 2'd0}: entry = token(13, 16'b0000000001011);
        {3'd1, 5'd13, 2'd1}: entry = token(13, 16'b0000000001010);
        {3'd1, 5'd13, 2'd2}: entry = token(13, 16'b0000000001001);
        {3'd1, 5'd13, 2'd3}: entry = token(13, 16'b0000000001100);
        {3'd1, 5'd14, 2'd0}: entry = token(13, 16'b0000000000111);
        {3'd1, 5'd14, 2'd1}: entry = token(14, 16'b00000000001011);
        {3'd1, 5'd14, 2'd2}: entry = token(13, 16'b0000000000110);
        {3'd1, 5'd14, 2'd3}: entry = token(13, 16'b0000000001000);
        {3'd1, 5'd15, 2'd0}: entry = token(14, 16'b00000000001001);
        {3'd1, 5'd15, 2'd1}: entry = token(14, 16'b00000000001000);
        {3'd1, 5'd15, 2'd2}: entry = token(14, 16'b00000000001010);
        {3'd1, 5'd15, 2'd3}: entry = token(13, 16'b0000000000001);
        {3'd1, 5'd16, 2'd0}: entry = token(14, 16'b00000000000111);
        {3'd1, 5'd16, 2'd1}: entry = token(14, 16'b00000000000110);
        {3'd1, 5'd16, 2'd2}: entry = token(14, 16'b00000000000101);
        {3'd1, 5'd16, 2'd3}: entry = token(14, 16'b00000000000100);
        // 4 <= nC < 8
        {3'd2, 5'd0, 2'd0}: entry = token(4, 16'b1111);
        {3'd2, 5'd1, 2'd0}: entry = token(6, 16'b001111);
        {3'd2, 5'd1, 2'd1}: entry = token(4, 16'b1110);
        {3'd2, 5'd2, 2'd0}: entry = token(6, 16'b001011);
        {3'd2, 5'd2, 2'd1}: entry = token(5, 16'b01111);
        {3'd2, 5'd2, 2'd2}: entry = token(4, 16'b1101);
        {3'd2, 5'd3, 2'd0}: entry = token(6, 16'b001000);
        {3'd2, 5'd3, 2'd1}: entry = token(5, 16'b01100);
        {3'd2, 5'd3, 2'd2}: entry = token(5, 16'b01110);
        {3'd2, 5'd3, 2'd3}: entry = token(4, 16'b1100);
        {3'd2, 5'd4, 2'd0}: entry = token(7, 16'b0001111);
        {3'd2, 5'd4, 2'd1}: entry = token(5, 16'b01010);
        {3'd2, 5'd4, 2'd2}: entry = token(5, 16'b01011);
        {3'd2, 5'd4, 2'd3}: entry = token(4, 16'b1011);
        {3'd2, 5'd5, 2'd0}: entry = token(7, 16'b0001011);
        {3'd2, 5'd5, 2'd1}: entry = token(5, 16'b01000);
        {3'd2, 5'd5, 2'd2}: entry = token(5, 16'b01001);
        {3'd2, 5'd5, 2'd3}: entry = token(4, 16'b1010);
        {3'd2, 5'd6, 2'd0}: entry = token(7, 16'b0001001);
        {3'd2, 5'd6, 2'd1}: entry = token(6, 16'b001110);
        {3'd2, 5'd6, 2'd2}: entry = token(6, 16'b001101);
        {3'd2, 5'd6, 2'd3}: entry = token(4, 16'b1001);
        {3'd2, 5'd7, 2'd0}: entry = token(7, 16'b0001000);
        {3'd2, 5'd7, 2'd1}: entry = token(6, 16'b001010);
        {3'd2, 5'd7, 2'd2}: entry = token(6, 16'b001001);
        {3'd2, 5'd7, 2'd3}: entry = token(4, 16'b1000);
        {3'd2, 5'd8, 2'd0}: entry = token(8, 16'b00001111);
        {3'd2, 5'd8, 2'd1}: entry = token(7, 16'b0001110);
        {3'd2, 5'd8, 2'd2}: entry = token(7, 16'b0001101);
        {3'd2, 5'd8, 2'd3}: entry = token(5, 16'b01101);
        {3'd2, 5'd9, 2'd0}: entry = token(8, 16'b00001011);
        {3'd2, 5'd9, 2'd1}: entry = token(8, 16'b00001110);
        {3'd2, 5'd9, 2'd2}: entry = token(7, 16'b0001010);
        {3'd2, 5'd9, 2'd3}: entry = token(6, 16'b001100);
        {3'd2, 5'd10, 2'd0}: entry = token(9, 16'b000001111);
        {3'd2, 5'd10, 2'd1}: entry = token(8, 16'b00001010);
        {3'd2, 5'd10, 2'd2}: entry = token(8, 16'b00001101);
        {3'd2, 5'd10, 2'd3}: entry = token(7, 16'b0001100);
        {3'd2, 5'd11, 2'd0}: entry = token(9, 16'b000001011);
        {3'd2, 5'd11, 2'd1}: entry = token(9, 16'b000001110);
        {3'd2, 5'd11, 2'd2}: entry = token(8, 16'b00001001);
        {3'd2, 5'd11, 2'd3}: entry = token(8, 16'b00001100);
        {3'd2, 5'd12, 2'd0}: entry = token(9, 16'b000001000);
        {3'd2, 5'd12, 2'd1}: entry = token(9, 16'b000001010);
        {3'd2, 5'd12, 2'd2}: entry = token(9, 16'b000001101);
        {3'd2, 5'd12, 2'd3}: entry = token(8, 16'b00001000);
        {3'd2, 5'd13, 2'd0}: entry = token(10, 16'b0000001101);
        {3'd2, 5'd13, 2'd1}: entry = token(9, 16'b000000111);
        {3'd2, 5'd13, 2'd2}: entry = token(9, 16'b000001001);
        {3'd2, 5'd13, 2'd3}: entry = token(9, 16'b000001100);
        {3'd2, 5'd14, 2'd0}: entry = token(10, 16'b0000001001);
        {3'd2, 5'd14, 2'd1}: entry = token(10, 16'b0000001100);
        {3'd2, 5'd14, 2'd2}: entry = token(10, 16'b0000001011);
        {3'd2, 5'd14, 2'd3}: entry = token(10, 16'b0000001010);
        {3'd2, 5'd15, 2'd0}: entry = token(10, 16'b0000000101);
        {3'd2, 5'd15, 2'd1}: entry = token(10, 16'b0000001000);
        {3'd2, 5'd15, 2'd2}: entry = token(10, 16'b0000000111);
        {3'd2, 5'd15, 2'd3}: entry = token(10, 16'b0000000110);
        {3'd2, 5'd16, 2'd0}: entry = token(10, 16'b0000000001);
        {3'd2, 5'd16, 2'd1}: entry = token(10, 16'b0000000100);
        {3'd2, 5'd16, 2'd2}: entry = token(10, 16'b0000000011);
        {3'd2, 5'd16, 2'd3}: entry = token(10, 16'b0000000010);
        // chroma DC
        {3'd4, 5'd0, 2'd0}: entry = token(2, 16'b01);
        {3'd4, 5'd1, 2'd0}: entry = token(6, 16'b000111);
        {3'd4, 5'd1, 2'd1}: entry = token(1, 16'b1);
        {3'd4, 5'd2, 2'd0}: entry = token(6, 16'b000100);
        {3'd4, 5'd2, 2'd1}: entry = token(6, 16'b000110);
        {3'd4, 5'd2, 2'd2}: entry = token(3, 16'b001);
        {3'd4, 5'd3, 2'd0}: entry = token(6, 16'b000011);
        {3'd4, 5'd3, 2'd1}: entry = token(7, 16'b0000011);
        {3'd4, 5'd3, 2'd2}: entry = token(7, 16'b0000010);
        {3'd4, 5'd3, 2'd3}: entry = token(6, 16'b000101);
        {3'd4, 5'd4, 2'd0}: entry = token(6, 16'b000010);
        {3'd4, 5'd4, 2'd1}: entry = token(8, 16'b00000011);
        {3'd4, 5'd4, 2'd2}: entry = token(8, 16'b00000010);
        {3'd4, 5'd4, 2'd3}: entry = token(7, 16'b0000000);
        default: entry = '0;
      endcase
    end
  end

  assign length = entry[20:16];
  assign word = entry[15:0];

endmodule
