module vlc_lane_run_before (
    input  logic [3:0]  zeros_left,
    input  logic [3:0]  run,
    output logic [10:0] word,
    output logic [3:0]  length
);

  // run_before by Table 9-10, zerosLeft above 6 sharing one column

  function automatic logic [14:0] code(input int size, input logic [10:0] bits);
    return {4'(size), bits << (11 - size)};
  endfunction

  logic [2:0]  column;
  logic [14:0] entry;

  assign column = (zeros_left > 4'd6) ? 3'd7 : zeros_left[2:0];

  always_comb begin
    case ({column, run})
      {3'd1, 4'd0}: entry = code(1, 11'b1);
      {3'd1, 4'd1}: entry = code(1, 11'b0);
      {3'd2, 4'd0}: entry = code(1, 11'b1);
      {3'd2, 4'd1}: entry = code(2, 11'b01);
      {3'd2, 4'd2}: entry = code(2, 11'b00);
      {3'd3, 4'd0}: entry = code(2, 11'b11);
      {3'd3, 4'd1}: entry = code(2, 11'b10);
      {3'd3, 4'd2}: entry = code(2, 11'b01);
      {3'd3, 4'd3}: entry = code(2, 11'b00);
      {3'd4, 4'd0}: entry = code(2, 11'b11);
      {3'd4, 4'd1}: entry = code(2, 11'b10);
      {3'd4, 4'd2}: entry = code(2, 11'b01);
      {3'd4, 4'd3}: entry = code(3, 11'b001);
      {3'd4, 4'd4}: entry = code(3, 11'b000);
      {3'd5, 4'd0}: entry = code(2, 11'b11);
      {3'd5, 4'd1}: entry = code(2, 11'b10);
      {3'd5, 4'd2}: entry = code(3, 11'b011);
      {3'd5, 4'd3}: entry = code(3, 11'b010);
      {3'd5, 4'd4}: entry = code(3, 11'b001);
      {3'd5, 4'd5}: entry = code(3, 11'b000);
      {3'd6, 4'd0}: entry = code(2, 11'b11);
      {3'd6, 4'd1}: entry = code(3, 11'b000);
      {3'd6, 4'd2}: entry = code(3, 11'b001);
      {3'd6, 4'd3}: entry = code(3, 11'b011);
      {3'd6, 4'd4}: entry = code(3, 11'b010);
      {3'd6, 4'd5}: entry = code(3, 11'b101);
      {3'd6, 4'd6}: entry = code(3, 11'b100);
      {3'd7, 4'd0}: entry = code(3, 11'b111);
      {3'd7, 4'd1}: entry = code(3, 11'b110);
      {3'd7, 4'd2}: entry = code(3, 11'b101);
      {3'd7, 4'd3}: entry = code(3, 11'b100);
      {3'd7, 4'd4}: entry = code(3, 11'b011);
      {3'd7, 4'd5}: entry = code(3, 11'b010);
      {3'd7, 4'd6}: entry = code(3, 11'b001);
      {3'd7, 4'd7}: entry = code(4, 11'b0001);
      {3'd7, 4'd8}: entry = code(5, 11'b00001);
      {3'd7, 4'd9}: entry = code(6, 11'b000001);
      {3'd7, 4'd10}: entry = code(7, 11'b0000001);
      {3'd7, 4'd11}: entry = code(8, 11'b00000001);
      {3'd7, 4'd12}: entry = code(9, 11'b000000001);
      {3'd7, 4'd13}: entry = code(10, 11'b0000000001);
      {3'd7, 4'd14}: entry = code(11, 11'b00000000001);
      default: entry = '0;
    endcase
  end

  assign length = entry[14:11];
  assign word = entry[10:0];

endmodule
