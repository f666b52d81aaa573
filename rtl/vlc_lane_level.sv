module vlc_lane_level (
    input  logic [12:0] code,
    input  logic [2:0]  suffix_length,
    output logic [27:0] word,
    output logic [4:0]  length
);

  // levelCode in, level_prefix and level_suffix out, left-aligned

  logic        escape;
  logic [11:0] escape_suffix;
  logic        long_prefix;
  logic [3:0]  prefix;
  logic [6:0]  head;

  // escape to level_prefix 15, one subtractor per suffixLength
  always_comb begin
    case (suffix_length)
      3'd0, 3'd1: begin
        escape = code >= 13'd30;
        escape_suffix = 12'(code - 13'd30);
      end
      3'd2: begin
        escape = code >= 13'd60;
        escape_suffix = 12'(code - 13'd60);
      end
      3'd3: begin
        escape = code >= 13'd120;
        escape_suffix = 12'(code - 13'd120);
      end
      3'd4: begin
        escape = code >= 13'd240;
        escape_suffix = 12'(code - 13'd240);
      end
      3'd5: begin
        escape = code >= 13'd480;
        escape_suffix = 12'(code - 13'd480);
      end
      default: begin
        escape = code >= 13'd960;
        escape_suffix = 12'(code - 13'd960);
      end
    endcase
  end

  // level_prefix 14 with a 4-bit suffix at suffixLength 0
  assign long_prefix = (suffix_length == 3'd0) && (code >= 13'd14);

  assign prefix = 4'(code >> suffix_length);
  assign head = {1'b1, 6'(code[5:0] << (3'd6 - suffix_length))};

  always_comb begin
    if (escape) begin
      word = {15'b0, 1'b1, escape_suffix};
      length = 5'd28;
    end else if (long_prefix) begin
      word = {14'b0, 1'b1, 4'(code - 13'd14), 9'b0};
      length = 5'd19;
    end else begin
      word = {head, 21'b0} >> prefix;
      length = 5'(prefix) + 5'(suffix_length) + 5'd1;
    end
  end

endmodule
