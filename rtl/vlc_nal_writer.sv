module vlc_nal_writer (
  input  logic        clk,
  input  logic        rst,

  input  logic        nal_valid,
  output logic        nal_ready,
  input  logic [9:0]  nal_start,
  input  logic [11:0] nal_bytes,
  input  logic [3:0]  nal_stream,
  input  logic        nal_idr,
  output logic [9:0]  nal_free,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [9:0]  rd_word,
  input  logic [63:0] rd_data,
  input  logic        rd_data_valid,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tdest
);

  localparam int FIFO_DEPTH = 4;

  // word reader

  logic       active;
  logic [9:0] read_ptr;
  logic [9:0] words_left;
  logic [3:0] tail_count;
  logic       read_first;
  logic       read_idr;
  logic [3:0] read_stream;
  logic [2:0] tag_wr;
  logic [2:0] data_wr;
  logic [2:0] fifo_rd;
  logic       grant;

  assign nal_ready = !active;
  assign nal_free = read_ptr;
  assign rd_word = read_ptr;
  assign rd_valid = active && ((tag_wr - fifo_rd) != 3'(FIFO_DEPTH));
  assign grant = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_ptr <= 10'd0;
    end else if (nal_valid && !active) begin
      active <= 1'b1;
      read_ptr <= nal_start;
    end else if (grant) begin
      read_ptr <= read_ptr + 10'd1;
      if (words_left == 10'd1) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nal_valid && !active) begin
      words_left <= 10'((({1'b0, nal_bytes} + 13'd7) >> 3));
      tail_count <= (nal_bytes[2:0] == 3'd0) ? 4'd8 : {1'b0, nal_bytes[2:0]};
      read_first <= 1'b1;
      read_idr <= nal_idr;
      read_stream <= nal_stream;
    end else if (grant) begin
      words_left <= words_left - 10'd1;
      read_first <= 1'b0;
    end
  end

  // read words wait in a small queue, with their tags written at the grant

  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_first;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_count;
  logic [FIFO_DEPTH-1:0]       fifo_idr;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_stream;
  logic                        head_valid;
  logic                        pop;

  assign head_valid = (data_wr != fifo_rd);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr <= 3'd0;
      data_wr <= 3'd0;
      fifo_rd <= 3'd0;
    end else begin
      if (grant) begin
        tag_wr <= tag_wr + 3'd1;
      end
      if (rd_data_valid) begin
        data_wr <= data_wr + 3'd1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      fifo_first[tag_wr[1:0]] <= read_first;
      fifo_last[tag_wr[1:0]] <= (words_left == 10'd1);
      fifo_count[tag_wr[1:0]] <= (words_left == 10'd1) ? tail_count : 4'd8;
      fifo_idr[tag_wr[1:0]] <= read_idr;
      fifo_stream[tag_wr[1:0]] <= read_stream;
    end
    if (rd_data_valid) begin
      fifo_data[data_wr[1:0]] <= rd_data;
    end
  end

  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [3:0]  head_count;
  logic        head_idr;
  logic [3:0]  head_stream;

  assign head_data = fifo_data[fifo_rd[1:0]];
  assign head_first = fifo_first[fifo_rd[1:0]];
  assign head_last = fifo_last[fifo_rd[1:0]];
  assign head_count = fifo_count[fifo_rd[1:0]];
  assign head_idr = fifo_idr[fifo_rd[1:0]];
  assign head_stream = fifo_stream[fifo_rd[1:0]];

  // mark the bytes that need an emulation-prevention byte ahead of them

  logic        mark_valid;
  logic [63:0] mark_bytes;
  logic [7:0]  mark_ep;
  logic [3:0]  mark_count;
  logic [7:0]  mark_keep;
  logic        mark_last;
  logic        mark_first;
  logic [3:0]  mark_stream;
  logic        header_sent;
  logic        zero_one;
  logic        zero_two;
  logic        mark_ready;
  logic        mark_load;
  logic        send_header;
  logic        expand_ready;

  assign mark_ready = !mark_valid || expand_ready;
  assign mark_load = mark_ready && head_valid;
  assign send_header = head_first && !header_sent;
  assign pop = mark_load && !send_header;

  logic [63:0] head_bytes;
  logic [7:0]  head_ep;
  logic [7:0]  head_keep;
  logic        head_one;
  logic        head_two;

  always_comb begin
    logic one;
    logic two;
    logic zero;
    logic low;
    one = zero_one;
    two = zero_two;
    for (int i = 0; i < 8; i++) begin
      head_bytes[8 * i +: 8] = head_data[63 - 8 * i -: 8];
      zero = (head_data[63 - 8 * i -: 8] == 8'd0);
      low = (head_data[63 - 8 * i -: 6] == 6'd0);
      head_keep[i] = 4'(i) < head_count;
      head_ep[i] = two && low && head_keep[i];
      two = zero && one;
      one = zero && !one;
    end
    head_one = one;
    head_two = two;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      if (mark_ready) begin
        mark_valid <= head_valid;
      end
      if (mark_load) begin
        header_sent <= send_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_load) begin
      if (send_header) begin
        mark_bytes <= {56'd0, head_idr ? 8'h65 : 8'h61};
        mark_ep <= 8'd0;
        mark_count <= 4'd1;
        mark_keep <= 8'h01;
        mark_last <= 1'b0;
        mark_first <= 1'b1;
        mark_stream <= head_stream;
        zero_one <= 1'b0;
        zero_two <= 1'b0;
      end else begin
        mark_bytes <= head_bytes;
        mark_ep <= head_ep;
        mark_count <= head_count;
        mark_keep <= head_keep;
        mark_last <= head_last;
        mark_first <= 1'b0;
        zero_one <= head_one;
        zero_two <= head_two;
      end
    end
  end

  // insert the 0x03 bytes; a word grows to at most twelve bytes

  logic        expand_valid;
  logic [95:0] expand_bytes;
  logic [3:0]  expand_count;
  logic        expand_last;
  logic        expand_first;
  logic [3:0]  expand_stream;
  logic        pack_accept;

  assign expand_ready = !expand_valid || pack_accept;

  logic [95:0] spread;
  logic [3:0]  spread_count;

  // byte i moves up by the 0x03 bytes inserted at or before it, at most four
  // since they are never adjacent, and the 0x03 itself lands just below it

  always_comb begin
    logic [2:0] inserted [8];
    logic [2:0] running;
    running = 3'd0;
    for (int i = 0; i < 8; i++) begin
      running = running + {2'd0, mark_ep[i]};
      inserted[i] = running;
    end
    spread = '0;
    for (int p = 0; p < 12; p++) begin
      for (int d = 0; d < 5; d++) begin
        if (p - d >= 0 && p - d < 8) begin
          if (mark_keep[p - d] && inserted[p - d] == 3'(d)) begin
            spread[8 * p +: 8] = spread[8 * p +: 8] | mark_bytes[8 * (p - d) +: 8];
          end
          if (mark_ep[p - d] && inserted[p - d] == 3'(d + 1)) begin
            spread[8 * p +: 8] = spread[8 * p +: 8] | 8'h03;
          end
        end
      end
    end
    spread_count = mark_count + {1'b0, inserted[7]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expand_valid <= 1'b0;
    end else if (expand_ready) begin
      expand_valid <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (expand_ready && mark_valid) begin
      expand_bytes <= spread;
      expand_count <= spread_count;
      expand_last <= mark_last;
      expand_first <= mark_first;
      expand_stream <= mark_stream;
    end
  end

  // pack into beats; a NAL unit leaves the buffer before the next one enters

  logic [159:0] pack;
  logic [4:0]   pack_fill;
  logic         pack_ending;
  logic [3:0]   pack_stream;
  logic         beat_ready;
  logic         emit;
  logic         final_beat;
  logic [4:0]   fill_after;
  logic [7:0]   final_keep;

  assign emit = beat_ready && ((pack_fill >= 5'd8) || (pack_ending && (pack_fill != 5'd0)));
  assign final_beat = emit && pack_ending && (pack_fill <= 5'd8);
  assign fill_after = !emit ? pack_fill : (final_beat ? 5'd0 : pack_fill - 5'd8);
  assign pack_accept = expand_valid && (fill_after <= 5'd8) && (!pack_ending || final_beat);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      final_keep[j] = (5'(j) < pack_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack <= '0;
      pack_fill <= 5'd0;
      pack_ending <= 1'b0;
    end else begin
      pack <= (emit ? {64'd0, pack[159:64]} : pack)
              | (pack_accept ? ({64'd0, expand_bytes} << {fill_after, 3'b000}) : 160'd0);
      pack_fill <= fill_after + (pack_accept ? {1'b0, expand_count} : 5'd0);
      if (pack_accept) begin
        pack_ending <= expand_last;
      end else if (final_beat) begin
        pack_ending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_accept && expand_first) begin
      pack_stream <= expand_stream;
    end
  end

  // output register with a skid register behind it; m_axis_tready only
  // selects what these registers load

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [3:0]  skid_dest;
  logic        out_free;

  assign beat_ready = !skid_valid;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid || emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      m_axis_tdest <= skid_dest;
    end else if (out_free && emit) begin
      m_axis_tdata <= pack[63:0];
      m_axis_tkeep <= final_beat ? final_keep : 8'hff;
      m_axis_tdest <= pack_stream;
    end
  end

  // tlast is a control output, so it leaves reset known
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (out_free && skid_valid) begin
      m_axis_tlast <= skid_last;
    end else if (out_free && emit) begin
      m_axis_tlast <= final_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && emit) begin
      skid_data <= pack[63:0];
      skid_keep <= final_beat ? final_keep : 8'hff;
      skid_last <= final_beat;
      skid_dest <= pack_stream;
    end
  end

endmodule
