module vlc_lane_total_zeros (
    input  logic [3:0] total,
    input  logic [3:0] zeros,
    input  logic       chroma_dc,
    output logic [8:0] word,
    output logic [3:0] length
);

  // total_zeros by Tables 9-7 and 9-8, and by Table 9-9a for chroma DC

  function automatic logic [12:0] code(input int size, input logic [8:0] bits);
    return {4'(size), bits << (9 - size)};
  endfunction

  logic [12:0] entry;

  always_comb begin
    case ({chroma_dc, total, zeros})
      {1'b0, 4'd1, 4'd0}: entry = code(1, 9'b1);
      {1'b0, 4'd1, 4'd1}: entry = code(3, 9'b011);
      {1'b0, 4'd1, 4'd2}: entry = code(3, 9'b010);
      {1'b0, 4'd1, 4'd3}: entry = code(4, 9'b0011);
      {1'b0, 4'd1, 4'd4}: entry = code(4, 9'b0010);
      {1'b0, 4'd1, 4'd5}: entry = code(5, 9'b00011);
      {1'b0, 4'd1, 4'd6}: entry = code(5, 9'b00010);
      {1'b0, 4'd1, 4'd7}: entry = code(6, 9'b000011);
      {1'b0, 4'd1, 4'd8}: entry = code(6, 9'b000010);
      {1'b0, 4'd1, 4'd9}: entry = code(7, 9'b0000011);
      {1'b0, 4'd1, 4'd10}: entry = code(7, 9'b0000010);
      {1'b0, 4'd1, 4'd11}: entry = code(8, 9'b00000011);
      {1'b0, 4'd1, 4'd12}: entry = code(8, 9'b00000010);
      {1'b0, 4'd1, 4'd13}: entry = code(9, 9'b000000011);
      {1'b0, 4'd1, 4'd14}: entry = code(9, 9'b000000010);
      {1'b0, 4'd1, 4'd15}: entry = code(9, 9'b000000001);
      {1'b0, 4'd2, 4'd0}: entry = code(3, 9'b111);
      {1'b0, 4'd2, 4'd1}: entry = code(3, 9'b110);
      {1'b0, 4'd2, 4'd2}: entry = code(3, 9'b101);
      {1'b0, 4'd2, 4'd3}: entry = code(3, 9'b100);
      {1'b0, 4'd2, 4'd4}: entry = code(3, 9'b011);
      {1'b0, 4'd2, 4'd5}: entry = code(4, 9'b0101);
      {1'b0, 4'd2, 4'd6}: entry = code(4, 9'b0100);
      {1'b0, 4'd2, 4'd7}: entry = code(4, 9'b0011);
      {1'b0, 4'd2, 4'd8}: entry = code(4, 9'b0010);
      {1'b0, 4'd2, 4'd9}: entry = code(5, 9'b00011);
      {1'b0, 4'd2, 4'd10}: entry = code(5, 9'b00010);
      {1'b0, 4'd2, 4'd11}: entry = code(6, 9'b000011);
      {1'b0, 4'd2, 4'd12}: entry = code(6, 9'b000010);
      {1'b0, 4'd2, 4'd13}: entry = code(6, 9'b000001);
      {1'b0, 4'd2, 4'd14}: entry = code(6, 9'b000000);
      {1'b0, 4'd3, 4'd0}: entry = code(4, 9'b0101);
      {1'b0, 4'd3, 4'd1}: entry = code(3, 9'b111);
      {1'b0, 4'd3, 4'd2}: entry = code(3, 9'b110);
      {1'b0, 4'd3, 4'd3}: entry = code(3, 9'b101);
      {1'b0, 4'd3, 4'd4}: entry = code(4, 9'b0100);
      {1'b0, 4'd3, 4'd5}: entry = code(4, 9'b0011);
      {1'b0, 4'd3, 4'd6}: entry = code(3, 9'b100);
      {1'b0, 4'd3, 4'd7}: entry = code(3, 9'b011);
      {1'b0, 4'd3, 4'd8}: entry = code(4, 9'b0010);
      {1'b0, 4'd3, 4'd9}: entry = code(5, 9'b00011);
      {1'b0, 4'd3, 4'd10}: entry = code(5, 9'b00010);
      {1'b0, 4'd3, 4'd11}: entry = code(6, 9'b000001);
      {1'b0, 4'd3, 4'd12}: entry = code(5, 9'b00001);
      {1'b0, 4'd3, 4'd13}: entry = code(6, 9'b000000);
      {1'b0, 4'd4, 4'd0}: entry = code(5, 9'b00011);
      {1'b0, 4'd4, 4'd1}: entry = code(3, 9'b111);
      {1'b0, 4'd4, 4'd2}: entry = code(4, 9'b0101);
      {1'b0, 4'd4, 4'd3}: entry = code(4, 9'b0100);
      {1'b0, 4'd4, 4'd4}: entry = code(3, 9'b110);
      {1'b0, 4'd4, 4'd5}: entry = code(3, 9'b101);
      {1'b0, 4'd4, 4'd6}: entry = code(3, 9'b100);
      {1'b0, 4'd4, 4'd7}: entry = code(4, 9'b0011);
      {1'b0, 4'd4, 4'd8}: entry = code(3, 9'b011);
      {1'b0, 4'd4, 4'd9}: entry = code(4, 9'b0010);
      {1'b0, 4'd4, 4'd10}: entry = code(5, 9'b00010);
      {1'b0, 4'd4, 4'd11}: entry = code(5, 9'b00001);
      {1'b0, 4'd4, 4'd12}: entry = code(5, 9'b00000);
      {1'b0, 4'd5, 4'd0}: entry = code(4, 9'b0101);
      {1'b0, 4'd5, 4'd1}: entry = code(4, 9'b0100);
      {1'b0, 4'd5, 4'd2}: entry = code(4, 9'b0011);
      {1'b0, 4'd5, 4'd3}: entry = code(3, 9'b111);
      {1'b0, 4'd5, 4'd4}: entry = code(3, 9'b110);
      {1'b0, 4'd5, 4'd5}: entry = code(3, 9'b101);
      {1'b0, 4'd5, 4'd6}: entry = code(3, 9'b100);
      {1'b0, 4'd5, 4'd7}: entry = code(3, 9'b011);
      {1'b0, 4'd5, 4'd8}: entry = code(4, 9'b0010);
      {1'b0, 4'd5, 4'd9}: entry = code(5, 9'b00001);
      {1'b0, 4'd5, 4'd10}: entry = code(4, 9'b0001);
      {1'b0, 4'd5, 4'd11}: entry = code(5, 9'b00000);
      {1'b0, 4'd6, 4'd0}: entry = code(6, 9'b000001);
      {1'b0, 4'd6, 4'd1}: entry = code(5, 9'b00001);
      {1'b0, 4'd6, 4'd2}: entry = code(3, 9'b111);
      {1'b0, 4'd6, 4'd3}: entry = code(3, 9'b110);
      {1'b0, 4'd6, 4'd4}: entry = code(3, 9'b101);
      {1'b0, 4'd6, 4'd5}: entry = code(3, 9'b100);
      {1'b0, 4'd6, 4'd6}: entry = code(3, 9'b011);
      {1'b0, 4'd6, 4'd7}: entry = code(3, 9'b010);
      {1'b0, 4'd6, 4'd8}: entry = code(4, 9'b0001);
      {1'b0, 4'd6, 4'd9}: entry = code(3, 9'b001);
      {1'b0, 4'd6, 4'd10}: entry = code(6, 9'b000000);
      {1'b0, 4'd7, 4'd0}: entry = code(6, 9'b000001);
      {1'b0, 4'd7, 4'd1}: entry = code(5, 9'b00001);
      {1'b0, 4'd7, 4'd2}: entry = code(3, 9'b101);
      {1'b0, 4'd7, 4'd3}: entry = code(3, 9'b100);
      {1'b0, 4'd7, 4'd4}: entry = code(3, 9'b011);
      {1'b0, 4'd7, 4'd5}: entry = code(2, 9'b11);
      {1'b0, 4'd7, 4'd6}: entry = code(3, 9'b010);
      {1'b0, 4'd7, 4'd7}: entry = code(4, 9'b0001);
      {1'b0, 4'd7, 4'd8}: entry = code(3, 9'b001);
      {1'b0, 4'd7, 4'd9}: entry = code(6, 9'b000000);
      {1'b0, 4'd8, 4'd0}: entry = code(6, 9'b000001);
      {1'b0, 4'd8, 4'd1}: entry = code(4, 9'b0001);
      {1'b0, 4'd8, 4'd2}: entry = code(5, 9'b00001);
      {1'b0, 4'd8, 4'd3}: entry = code(3, 9'b011);
      {1'b0, 4'd8, 4'd4}: entry = code(2, 9'b11);
      {1'b0, 4'd8, 4'd5}: entry = code(2, 9'b10);
      {1'b0, 4'd8, 4'd6}: entry = code(3, 9'b010);
      {1'b0, 4'd8, 4'd7}: entry = code(3, 9'b001);
      {1'b0, 4'd8, 4'd8}: entry = code(6, 9'b000000);
      {1'b0, 4'd9, 4'd0}: entry = code(6, 9'b000001);
      {1'b0, 4'd9, 4'd1}: entry = code(6, 9'b000000);
      {1'b0, 4'd9, 4'd2}: entry = code(4, 9'b0001);
      {1'b0, 4'd9, 4'd3}: entry = code(2, 9'b11);
      {1'b0, 4'd9, 4'd4}: entry = code(2, 9'b10);
      {1'b0, 4'd9, 4'd5}: entry = code(3, 9'b001);
      {1'b0, 4'd9, 4'd6}: entry = code(2, 9'b01);
      {1'b0, 4'd9, 4'd7}: entry = code(5, 9'b00001);
      {1'b0, 4'd10, 4'd0}: entry = code(5, 9'b00001);
      {1'b0, 4'd10, 4'd1}: entry = code(5, 9'b00000);
      {1'b0, 4'd10, 4'd2}: entry = code(3, 9'b001);
      {1'b0, 4'd10, 4'd3}: entry = code(2, 9'b11);
      {1'b0, 4'd10, 4'd4}: entry = code(2, 9'b10);
      {1'b0, 4'd10, 4'd5}: entry = code(2, 9'b01);
      {1'b0, 4'd10, 4'd6}: entry = code(4, 9'b0001);
      {1'b0, 4'd11, 4'd0}: entry = code(4, 9'b0000);
      {1'b0, 4'd11, 4'd1}: entry = code(4, 9'b0001);
      {1'b0, 4'd11, 4'd2}: entry = code(3, 9'b001);
      {1'b0, 4'd11, 4'd3}: entry = code(3, 9'b010);
      {1'b0, 4'd11, 4'd4}: entry = code(1, 9'b1);
      {1'b0, 4'd11, 4'd5}: entry = code(3, 9'b011);
      {1'b0, 4'd12, 4'd0}: entry = code(4, 9'b0000);
      {1'b0, 4'd12, 4'd1}: entry = code(4, 9'b0001);
      {1'b0, 4'd12, 4'd2}: entry = code(2, 9'b01);
      {1'b0, 4'd12, 4'd3}: entry = code(1, 9'b1);
      {1'b0, 4'd12, 4'd4}: entry = code(3, 9'b001);
      {1'b0, 4'd13, 4'd0}: entry = code(3, 9'b000);
      {1'b0, 4'd13, 4'd1}: entry = code(3, 9'b001);
      {1'b0, 4'd13, 4'd2}: entry = code(1, 9'b1);
      {1'b0, 4'd13, 4'd3}: entry = code(2, 9'b01);
      {1'b0, 4'd14, 4'd0}: entry = code(2, 9'b00);
      {1'b0, 4'd14, 4'd1}: entry = code(2, 9'b01);
      {1'b0, 4'd14, 4'd2}: entry = code(1, 9'b1);
      {1'b0, 4'd15, 4'd0}: entry = code(1, 9'b0);
      {1'b0, 4'd15, 4'd1}: entry = code(1, 9'b1);
      {1'b1, 4'd1, 4'd0}: entry = code(1, 9'b1);
      {1'b1, 4'd1, 4'd1}: entry = code(2, 9'b01);
      {1'b1, 4'd1, 4'd2}: entry = code(3, 9'b001);
      {1'b1, 4'd1, 4'd3}: entry = code(3, 9'b000);
      {1'b1, 4'd2, 4'd0}: entry = code(1, 9'b1);
      {1'b1, 4'd2, 4'd1}: entry = code(2, 9'b01);
      {1'b1, 4'd2, 4'd2}: entry = code(2, 9'b00);
      {1'b1, 4'd3, 4'd0}: entry = code(1, 9'b1);
      {1'b1, 4'd3, 4'd1}: entry = code(1, 9'b0);
      default: entry = '0;
    endcase
  end

  assign length = entry[12:9];
  assign word = entry[8:0];

endmodule
