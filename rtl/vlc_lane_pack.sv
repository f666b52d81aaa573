module vlc_lane_pack (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,

    input  logic        element_valid,
    input  logic        element_first,
    input  logic        element_last,
    input  logic [15:0] head_word,
    input  logic [4:0]  head_length,
    input  logic [27:0] lead_word,
    input  logic [4:0]  lead_length,
    input  logic [27:0] element_word,
    input  logic [4:0]  element_length,
    input  logic [29:0] tail_word,
    input  logic [4:0]  tail_length,
    output logic        advance,

    output logic        ch_valid,
    input  logic        ch_ready,
    output logic [63:0] ch_data,
    output logic [6:0]  ch_bits,
    output logic        ch_last
);

  logic [63:0]  pending_word;
  logic [5:0]   pending_count;

  logic [63:0]  base_word;
  logic [6:0]   base_count;
  logic [27:0]  first_word;
  logic [4:0]   first_length;
  logic [29:0]  second_word;
  logic [4:0]   second_length;
  logic [6:0]   split;
  logic [6:0]   total;
  logic [127:0] window;

  logic [1:0]   push_count;
  logic [71:0]  push_first;
  logic [71:0]  push_second;

  logic [71:0]  queue [4];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   queue_count;
  logic         pop;
  logic         take;

  // operands of this cycle
  // the first cycle of a block starts from coeff_token and places positions
  // 15 and 14, and the last places position 0 and then total_zeros and
  // run_before
  always_comb begin
    if (element_first) begin
      base_word = {head_word, 48'b0};
      base_count = 7'(head_length);
      first_word = lead_word;
      first_length = lead_length;
      second_word = {element_word, 2'b0};
      second_length = element_length;
    end else begin
      base_word = pending_word;
      base_count = 7'(pending_count);
      first_word = element_word;
      first_length = element_length;
      second_word = element_last ? tail_word : 30'b0;
      second_length = element_last ? tail_length : 5'd0;
    end
  end

  assign split = base_count + 7'(first_length);
  assign total = split + 7'(second_length);

  assign window = {base_word, 64'b0}
                | ({first_word, 100'b0} >> base_count)
                | ({second_word, 98'b0} >> split);

  // chunks out
  always_comb begin
    push_count = 2'd0;
    push_first = {window[127:64], 7'd64, 1'b0};
    push_second = {window[63:0], 7'(total - 7'd64), 1'b1};
    if (element_last) begin
      if (total > 7'd64) begin
        push_count = 2'd2;
      end else begin
        push_count = 2'd1;
        push_first = {window[127:64], total, 1'b1};
      end
    end else if (total >= 7'd64) begin
      push_count = 2'd1;
    end
  end

  assign take = element_valid & advance;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pending_word <= '0;
      pending_count <= '0;
    end else if (take) begin
      if (element_last) begin
        pending_word <= '0;
        pending_count <= '0;
      end else if (total >= 7'd64) begin
        pending_word <= window[63:0];
        pending_count <= 6'(total - 7'd64);
      end else begin
        pending_word <= window[127:64];
        pending_count <= 6'(total);
      end
    end
  end

  // chunk queue
  // up to two chunks enter in a cycle, so the pipeline advances only while
  // two places are free
  assign advance = queue_count <= 3'd2;
  assign pop = ch_valid & ch_ready;

  always_ff @(posedge clk) begin
    if (take && push_count != 2'd0)
      queue[write_index] <= push_first;
    if (take && push_count == 2'd2)
      queue[write_index + 2'd1] <= push_second;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (take)
        write_index <= write_index + push_count;
      if (pop)
        read_index <= read_index + 2'd1;
      queue_count <= queue_count + (take ? 3'(push_count) : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  // bits and last are held at 0 while no chunk is offered
  assign ch_valid = queue_count != 3'd0;
  assign ch_data = queue[read_index][71:8];
  assign ch_bits = ch_valid ? queue[read_index][7:1] : 7'd0;
  assign ch_last = ch_valid & queue[read_index][0];

endmodule
