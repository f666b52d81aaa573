module vlc_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,
    input  logic         flush,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic         cmd_set,
    input  logic [2:0]   cmd_word,
    input  logic [1:0]   cmd_kind,
    input  logic [4:0]   cmd_nc,

    output logic [1:0]   bank_ce,
    output logic [5:0]   bank_addr,
    input  logic [255:0] bank_rdata0,
    input  logic [255:0] bank_rdata1,

    output logic         ch_valid,
    input  logic         ch_ready,
    output logic [63:0]  ch_data,
    output logic [6:0]   ch_bits,
    output logic         ch_last,

    output logic         level_err
);

  localparam int LAST_STEP = 15;

  logic         accept;
  logic         pending;
  logic         landed;
  logic [1:0]   read_issued;
  logic         pending_set;
  logic [1:0]   pending_kind;
  logic [4:0]   pending_nc;

  logic [1:0]   capture_clk;
  logic [255:0] capture0;
  logic [255:0] capture1;

  logic         advance;
  logic         load;
  logic         scan_busy;
  logic [3:0]   scan_step;

  // command and bank read
  // the read is issued in the handshake cycle, so the block lands in its
  // capture register one cycle later
  assign cmd_ready = ~pending & ~rst;
  assign accept = cmd_valid & cmd_ready;
  assign bank_ce = {accept & cmd_set, accept & ~cmd_set};
  assign bank_addr = {3'b000, cmd_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      landed <= 1'b0;
      read_issued <= 2'b00;
    end else begin
      read_issued <= bank_ce;
      if (accept)
        pending <= 1'b1;
      else if (flush || load)
        pending <= 1'b0;
      landed <= ~flush & ~load & (landed | (|read_issued));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_set <= cmd_set;
      pending_kind <= cmd_kind;
      pending_nc <= cmd_nc;
    end
  end

  // capture registers at the bank pins
  vlc_clock_gate u_capture_gate0 (
      .clk(clk),
      .en(read_issued[0]),
      .test_en(test_en),
      .gclk(capture_clk[0])
  );

  vlc_clock_gate u_capture_gate1 (
      .clk(clk),
      .en(read_issued[1]),
      .test_en(test_en),
      .gclk(capture_clk[1])
  );

  always_ff @(posedge capture_clk[0])
    capture0 <= bank_rdata0;

  always_ff @(posedge capture_clk[1])
    capture1 <= bank_rdata1;

  // set select and slot placement
  logic [255:0]      bank_word;
  logic [255:0]      shifted_word;
  logic              kind_ac;
  logic              kind_dc;
  logic [15:0]       slot_nz;
  logic [15:0][15:0] position_value;
  logic [15:0]       position_nz;

  assign bank_word = pending_set ? capture1 : capture0;
  assign kind_ac = pending_kind == 2'd1;
  assign kind_dc = pending_kind == 2'd2;

  assign shifted_word = {16'd0, bank_word[255:16]};

  always_comb begin
    for (int slot = 0; slot < 16; slot++)
      slot_nz[slot] = |bank_word[16*slot +: 16];
    for (int p = 0; p < 16; p++) begin
      if (kind_ac) begin
        position_value[p] = shifted_word[16*p +: 16];
        position_nz[p] = (p < 15) && slot_nz[(p+1)%16];
      end else if (kind_dc && p >= 4) begin
        position_value[p] = 16'd0;
        position_nz[p] = 1'b0;
      end else begin
        position_value[p] = bank_word[16*p +: 16];
        position_nz[p] = slot_nz[p];
      end
    end
  end

  // level magnitudes less one, saturated to 2,063
  // the inverted word of a negative level is already its magnitude less one
  logic [15:0]       position_neg;
  logic [15:0]       position_one;
  logic [15:0]       position_sat;
  logic [15:0][11:0] position_less1;
  logic [11:0]       lead_less2;
  logic [11:0]       next_less2;
  logic [15:0][4:0]  position_above;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [14:0] folded;
      position_neg[p] = position_value[p][15];
      folded = position_value[p][14:0] ^ {15{position_neg[p]}};
      position_one[p] = (position_value[p] == 16'h0001) | (position_value[p] == 16'hffff);
      position_sat[p] = position_neg[p] ? (folded >= 15'd2063) : (folded >= 15'd2064);
      if (position_sat[p])
        position_less1[p] = 12'd2062;
      else if (position_neg[p])
        position_less1[p] = folded[11:0];
      else
        position_less1[p] = folded[11:0] - 12'd1;
      position_above[p][0] = position_neg[p] ? (folded >= 15'd3) : (folded > 15'd3);
      position_above[p][1] = position_neg[p] ? (folded >= 15'd6) : (folded > 15'd6);
      position_above[p][2] = position_neg[p] ? (folded >= 15'd12) : (folded > 15'd12);
      position_above[p][3] = position_neg[p] ? (folded >= 15'd24) : (folded > 15'd24);
      position_above[p][4] = position_neg[p] ? (folded >= 15'd48) : (folded > 15'd48);
    end
  end

  // the first level after fewer than three trailing ones is coded one
  // magnitude lower, and only positions 15 and 14 reach the scan without a
  // spare cycle to decrement it
  function automatic logic [11:0] less_two(input logic [11:0] low, input logic neg, input logic sat);
    logic [11:0] folded;
    folded = low ^ {12{neg}};
    if (sat)
      return 12'd2061;
    else if (neg)
      return folded - 12'd1;
    else
      return folded - 12'd2;
  endfunction

  assign lead_less2 = less_two(position_value[15][11:0], position_neg[15], position_sat[15]);
  assign next_less2 = less_two(position_value[14][11:0], position_neg[14], position_sat[14]);

  function automatic logic [4:0] zeros_ahead(input logic [15:0] bits);
    zeros_ahead = 5'd16;
    for (int p = 0; p < 16; p++)
      if (bits[p])
        zeros_ahead = 5'(15 - p);
  endfunction

  // TotalCoeff and the highest coefficient
  // the positions below the highest coefficient are kept left-aligned, so
  // every run_before is a count of leading zeros
  logic [4:0]  total_coeff;
  logic [4:0]  top_gap;
  logic [15:0] below_top;

  always_comb begin
    logic [2:0] quarter [4];
    for (int q = 0; q < 4; q++)
      quarter[q] = 3'(position_nz[4*q]) + 3'(position_nz[4*q+1])
                 + 3'(position_nz[4*q+2]) + 3'(position_nz[4*q+3]);
    total_coeff = (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
    top_gap = zeros_ahead(position_nz);
    below_top = 16'({position_nz, 1'b0} << top_gap);
  end

  function automatic logic [1:0] saturated_sum(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum > 3'd3 ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic [1:0] saturated_count(input logic [3:0] bits);
    return saturated_sum(saturated_sum(2'(bits[3]), 2'(bits[2])), saturated_sum(2'(bits[1]), 2'(bits[0])));
  endfunction

  // a summary is {a level is present, ones above the highest level}
  function automatic logic [2:0] ones_then(input logic [2:0] upper, input logic [2:0] lower);
    return upper[2] ? upper : {lower[2], saturated_sum(upper[1:0], lower[1:0])};
  endfunction

  // TrailingOnes by quarters of four positions
  logic [3:0][2:0] position_quarters;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] levels;
      logic [3:0] leading;
      levels = position_nz[4*q +: 4] & ~position_one[4*q +: 4];
      for (int i = 0; i < 4; i++)
        leading[i] = position_one[4*q+i] && (levels >> (i + 1)) == 4'd0;
      position_quarters[q] = {|levels, saturated_count(leading)};
    end
  end

  // coeff_token column
  logic [2:0] token_table;

  always_comb begin
    if (kind_dc)
      token_table = 3'd4;
    else if (pending_nc < 5'd2)
      token_table = 3'd0;
    else if (pending_nc < 5'd4)
      token_table = 3'd1;
    else if (pending_nc < 5'd8)
      token_table = 3'd2;
    else
      token_table = 3'd3;
  end

  // scan state
  logic [14:0]       entry_nz;
  logic [14:0]       entry_neg;
  logic [14:0]       entry_one;
  logic [14:0][4:0]  entry_above;
  logic [14:0][11:0] entry_magnitude;
  logic              current_trailing;
  logic              current_level;
  logic              current_first;
  logic              current_adjust;
  logic [1:0]        trailing_count;
  logic              trailing_open;
  logic [2:0]        suffix_length;

  logic              lead_nz;
  logic              lead_neg;
  logic              lead_one;
  logic [11:0]       lead_magnitude;

  logic [4:0]        block_total;
  logic [3:0][2:0]   block_quarters;
  logic [2:0]        block_table;
  logic              block_ac;
  logic              block_dc;

  assign load = pending & landed & ~scan_busy & advance & ~flush;

  // position 15 at load
  // position 15 takes its suffixLength step in the load cycle, straight from
  // the capture register, so that position 0 is coded 15 cycles later, and
  // its codeword is made a cycle later from the lead registers
  logic       lead_level;
  logic [1:0] count_after_lead;
  logic       open_after_lead;
  logic       next_trailing_at_load;
  logic       next_level_at_load;
  logic       next_first_at_load;

  assign lead_level = position_nz[15] & ~position_one[15];
  assign count_after_lead = {1'b0, position_one[15]};
  assign open_after_lead = ~lead_level;
  assign next_trailing_at_load = position_one[14] & open_after_lead;
  assign next_level_at_load = position_nz[14] & ~next_trailing_at_load;
  assign next_first_at_load = next_level_at_load & open_after_lead;

  // one scan step
  logic [1:0]  count_after;
  logic        open_after;
  logic        next_trailing;
  logic        next_level;
  logic        next_first;
  logic        next_adjust;
  logic        many_coeffs;
  logic [2:0]  suffix_now;
  logic [2:0]  suffix_next;
  logic [27:0] level_word;
  logic [4:0]  level_length;
  logic [27:0] scan_word;
  logic [4:0]  scan_length;

  assign count_after = trailing_count + 2'(current_trailing);
  assign open_after = trailing_open & ~current_level;
  assign next_trailing = entry_one[1] & open_after & (count_after != 2'd3);
  assign next_level = entry_nz[1] & ~next_trailing;
  assign next_first = next_level & open_after;
  assign next_adjust = next_first & (count_after != 2'd3);

  assign many_coeffs = block_total > 5'd10;
  assign suffix_now = current_first ? {2'b00, current_adjust & many_coeffs} : suffix_length;

  always_comb begin
    suffix_next = suffix_length;
    if (current_level) begin
      if (current_first)
        suffix_next = entry_above[0][0] ? 3'd2 : 3'd1;
      else if (suffix_length != 3'd6 && entry_above[0][suffix_length - 3'd1])
        suffix_next = suffix_length + 3'd1;
    end
  end

  vlc_lane_level u_level (
      .code({entry_magnitude[0], entry_neg[0]}),
      .suffix_length(suffix_now),
      .word(level_word),
      .length(level_length)
  );

  always_comb begin
    if (current_trailing) begin
      scan_word = {entry_neg[0], 27'b0};
      scan_length = 5'd1;
    end else if (current_level) begin
      scan_word = level_word;
      scan_length = level_length;
    end else begin
      scan_word = '0;
      scan_length = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      scan_busy <= 1'b0;
      scan_step <= '0;
    end else if (advance) begin
      if (load) begin
        scan_busy <= 1'b1;
        scan_step <= 4'd1;
      end else if (scan_busy) begin
        scan_busy <= scan_step != 4'(LAST_STEP);
        scan_step <= scan_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && load) begin
      for (int i = 0; i < 15; i++) begin
        entry_nz[i] <= position_nz[14-i];
        entry_neg[i] <= position_neg[14-i];
        entry_one[i] <= position_one[14-i];
        entry_above[i] <= position_above[14-i];
        entry_magnitude[i] <= position_less1[14-i];
      end
      if (next_first_at_load)
        entry_magnitude[0] <= next_less2;
      current_trailing <= next_trailing_at_load;
      current_level <= next_level_at_load;
      current_first <= next_first_at_load;
      current_adjust <= next_first_at_load;
      trailing_count <= count_after_lead;
      trailing_open <= open_after_lead;
      suffix_length <= position_above[15][0] ? 3'd2 : 3'd1;
      lead_nz <= position_nz[15];
      lead_neg <= position_neg[15];
      lead_one <= position_one[15];
      lead_magnitude <= lead_less2;
      block_total <= total_coeff;
      block_quarters <= position_quarters;
      block_table <= token_table;
      block_ac <= kind_ac;
      block_dc <= kind_dc;
    end else if (advance && scan_busy) begin
      for (int i = 0; i < 14; i++) begin
        entry_nz[i] <= entry_nz[i+1];
        entry_neg[i] <= entry_neg[i+1];
        entry_one[i] <= entry_one[i+1];
        entry_above[i] <= entry_above[i+1];
        entry_magnitude[i] <= entry_magnitude[i+1];
      end
      entry_nz[14] <= 1'b0;
      entry_neg[14] <= 1'b0;
      entry_one[14] <= 1'b0;
      entry_above[14] <= '0;
      entry_magnitude[14] <= '0;
      if (next_adjust)
        entry_magnitude[0] <= entry_magnitude[1] - 12'd1;
      current_trailing <= next_trailing;
      current_level <= next_level;
      current_first <= next_first;
      current_adjust <= next_adjust;
      trailing_count <= count_after;
      trailing_open <= open_after;
      suffix_length <= suffix_next;
    end
  end

  // codeword of position 15 and coeff_token
  logic [27:0] lead_level_word;
  logic [4:0]  lead_level_length;
  logic [27:0] lead_code;
  logic [4:0]  lead_code_length;
  logic [15:0] token_word;
  logic [4:0]  token_length;

  vlc_lane_level u_lead_level (
      .code({lead_magnitude, lead_neg}),
      .suffix_length({2'b00, many_coeffs}),
      .word(lead_level_word),
      .length(lead_level_length)
  );

  always_comb begin
    if (lead_one) begin
      lead_code = {lead_neg, 27'b0};
      lead_code_length = 5'd1;
    end else if (lead_nz) begin
      lead_code = lead_level_word;
      lead_code_length = lead_level_length;
    end else begin
      lead_code = '0;
      lead_code_length = '0;
    end
  end

  // TrailingOnes from the quarter summaries
  // TrailingOnes settles late, so coeff_token is looked up for all four
  // values and selected after
  logic [2:0]       upper_half;
  logic [2:0]       lower_half;
  logic [1:0]       trailing_ones;
  logic [3:0][15:0] token_words;
  logic [3:0][4:0]  token_lengths;

  assign upper_half = ones_then(block_quarters[3], block_quarters[2]);
  assign lower_half = ones_then(block_quarters[1], block_quarters[0]);
  assign trailing_ones = 2'(ones_then(upper_half, lower_half));

  for (genvar ones = 0; ones < 4; ones++) begin : g_token
    vlc_lane_coeff_token u_coeff_token (
        .total(block_total),
        .trailing(2'(ones)),
        .table_select(block_table),
        .word(token_words[ones]),
        .length(token_lengths[ones])
    );
  end

  assign token_word = token_words[trailing_ones];
  assign token_length = token_lengths[trailing_ones];

  // element registers
  logic        element_valid;
  logic        element_first;
  logic        element_last;
  logic [27:0] element_word;
  logic [4:0]  element_length;
  logic [27:0] lead_word;
  logic [4:0]  lead_length;
  logic [15:0] head_word;
  logic [4:0]  head_length;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      element_valid <= 1'b0;
      element_first <= 1'b0;
      element_last <= 1'b0;
    end else if (advance) begin
      element_valid <= scan_busy;
      element_first <= scan_busy && scan_step == 4'd1;
      element_last <= scan_busy && scan_step == 4'(LAST_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && scan_busy) begin
      element_word <= scan_word;
      element_length <= scan_length;
      if (scan_step == 4'd1) begin
        lead_word <= lead_code;
        lead_length <= lead_code_length;
        head_word <= token_word;
        head_length <= token_length;
      end
    end
  end

  // total_zeros and run_before
  // these depend only on where the coefficients are, so they are found apart
  // from the levels, one coefficient a cycle, and are ready before position 0
  logic [4:0]  run_gap;
  logic [15:0] run_mask;
  logic [3:0]  run_zeros_left;
  logic [3:0]  total_zeros;
  logic [3:0]  zeros_left;
  logic [4:0]  run;
  logic        run_coded;
  logic        zeros_coded;
  logic [10:0] run_table_word;
  logic [3:0]  run_table_length;
  logic [8:0]  zeros_table_word;
  logic [3:0]  zeros_table_length;
  logic [10:0] run_word;
  logic [3:0]  run_length;
  logic [8:0]  zeros_word;
  logic [3:0]  zeros_length;
  logic [29:0] tail_word;
  logic [4:0]  tail_length;

  assign total_zeros = 4'(5'd16 - run_gap - block_total);
  assign zeros_left = (scan_step == 4'd1) ? total_zeros : run_zeros_left;
  assign run = zeros_ahead(run_mask);
  assign run_coded = (|run_mask) && zeros_left != 4'd0;
  assign zeros_coded = block_total != 5'd0
                     && block_total < (block_dc ? 5'd4 : block_ac ? 5'd15 : 5'd16);

  vlc_lane_run_before u_run_before (
      .zeros_left(zeros_left),
      .run(run[3:0]),
      .word(run_table_word),
      .length(run_table_length)
  );

  vlc_lane_total_zeros u_total_zeros (
      .total(block_total[3:0]),
      .zeros(total_zeros),
      .chroma_dc(block_dc),
      .word(zeros_table_word),
      .length(zeros_table_length)
  );

  always_ff @(posedge clk) begin
    if (advance && load) begin
      run_gap <= top_gap;
      run_mask <= below_top;
    end else if (advance && scan_busy) begin
      run_mask <= 16'({run_mask, 1'b0} << run);
      run_zeros_left <= zeros_left - run[3:0];
      run_word <= run_coded ? run_table_word : 11'b0;
      run_length <= run_coded ? run_table_length : 4'd0;
      if (scan_step == 4'd1) begin
        zeros_word <= zeros_coded ? zeros_table_word : 9'b0;
        zeros_length <= zeros_coded ? zeros_table_length : 4'd0;
      end
      if (scan_step == 4'd2) begin
        tail_word <= {zeros_word, 21'b0} | ({run_word, 19'b0} >> zeros_length);
        tail_length <= 5'(zeros_length) + 5'(run_length);
      end else if (scan_step > 4'd2) begin
        tail_word <= tail_word | ({run_word, 19'b0} >> tail_length);
        tail_length <= tail_length + 5'(run_length);
      end
    end
  end

  vlc_lane_pack u_pack (
      .clk(clk),
      .rst(rst),
      .flush(flush),
      .element_valid(element_valid),
      .element_first(element_first),
      .element_last(element_last),
      .head_word(head_word),
      .head_length(head_length),
      .lead_word(lead_word),
      .lead_length(lead_length),
      .element_word(element_word),
      .element_length(element_length),
      .tail_word(tail_word),
      .tail_length(tail_length),
      .advance(advance),
      .ch_valid(ch_valid),
      .ch_ready(ch_ready),
      .ch_data(ch_data),
      .ch_bits(ch_bits),
      .ch_last(ch_last)
  );

  // saturation event
  always_ff @(posedge clk) begin
    if (rst)
      level_err <= 1'b0;
    else
      level_err <= load & (|position_sat);
  end

endmodule
