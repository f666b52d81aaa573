module vlc_header_bitpack (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             element_valid,
  input  logic [1:0][31:0] element_value,
  input  logic [1:0]       element_ue,
  input  logic [1:0][5:0]  element_length,
  input  logic             element_last,
  output logic             accept,
  output logic             hc_valid,
  input  logic             hc_ready,
  output logic [63:0]      hc_data,
  output logic [6:0]       hc_bits,
  output logic             hc_last
);

  // ue(v) takes 2 x floor(log2(codeNum + 1)) + 1 bits
  function automatic logic [5:0] ue_length(input logic [16:0] value);
    logic [5:0] length;
    length = 6'd1;
    for (int i = 1; i < 17; i++) begin
      if (value[i]) begin
        length = 6'(2 * i + 1);
      end
    end
    ue_length = length;
  endfunction

  logic        advance;
  logic        tail_pending;

  assign advance = !hc_valid || hc_ready;
  assign accept = advance && !tail_pending;

  // field lengths
  logic             sized_valid;
  logic [1:0][31:0] sized_value;
  logic [1:0][5:0]  sized_length;
  logic             sized_last;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sized_valid <= 1'b0;
    end else if (accept) begin
      sized_valid <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sized_value <= element_value;
      sized_last <= element_last;
      for (int i = 0; i < 2; i++) begin
        sized_length[i] <= element_ue[i] ? ue_length(element_value[i][16:0]) : element_length[i];
      end
    end
  end

  // both fields left-aligned in one 64-bit code
  logic [6:0]  first_shift;
  logic [6:0]  second_shift;
  logic [63:0] placed;

  assign first_shift = 7'd64 - {1'b0, sized_length[0]};
  assign second_shift = first_shift - {1'b0, sized_length[1]};
  assign placed = ({32'd0, sized_value[0]} << first_shift) | ({32'd0, sized_value[1]} << second_shift);

  logic        code_valid;
  logic [63:0] code;
  logic [6:0]  code_length;
  logic        code_last;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      code_valid <= 1'b0;
    end else if (accept) begin
      code_valid <= sized_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      code <= placed;
      code_length <= {1'b0, sized_length[0]} + {1'b0, sized_length[1]};
      code_last <= sized_last;
    end
  end

  // chunk assembly; a code never exceeds 64 bits, so at most one chunk fills a cycle
  logic [63:0]  held;
  logic [5:0]   fill;
  logic [127:0] window;
  logic [6:0]   total;

  assign window = {held, 64'd0} | ({code, 64'd0} >> fill);
  assign total = {1'b0, fill} + code_length;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      hc_valid <= 1'b0;
      tail_pending <= 1'b0;
      held <= 64'd0;
      fill <= 6'd0;
    end else if (advance) begin
      if (tail_pending) begin
        hc_valid <= 1'b1;
        hc_data <= held;
        hc_bits <= {1'b0, fill};
        hc_last <= 1'b1;
        tail_pending <= 1'b0;
        held <= 64'd0;
        fill <= 6'd0;
      end else if (code_valid && total[6]) begin
        hc_valid <= 1'b1;
        hc_data <= window[127:64];
        hc_bits <= 7'd64;
        hc_last <= code_last && total[5:0] == 6'd0;
        tail_pending <= code_last && total[5:0] != 6'd0;
        held <= window[63:0];
        fill <= total[5:0];
      end else if (code_valid && code_last) begin
        hc_valid <= 1'b1;
        hc_data <= window[127:64];
        hc_bits <= total;
        hc_last <= 1'b1;
        held <= 64'd0;
        fill <= 6'd0;
      end else begin
        hc_valid <= 1'b0;
        if (code_valid) begin
          held <= window[127:64];
          fill <= total[5:0];
        end
      end
    end
  end

endmodule
