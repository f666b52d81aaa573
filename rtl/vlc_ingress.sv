module vlc_ingress #(
  parameter int LANES = 6
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     q_valid,
  output logic                     q_ready,
  input  logic                     q_header,
  input  logic [255:0]             q_data,

  output logic [LANES-1:0]         bank_we,
  output logic [LANES-1:0]         bank_wset,
  output logic [LANES-1:0][5:0]    bank_waddr,
  output logic [LANES-1:0][255:0]  bank_wdata,

  output logic                     hdr_we,
  output logic                     hdr_wset,
  output logic [1:0]               hdr_waddr,
  output logic [63:0]              hdr_wdata,

  output logic [1:0]               set_full,
  output logic [1:0][15:0]         set_mb_addr,
  output logic [1:0]               set_pic_start,
  output logic [1:0][4:0]          set_nblocks,
  output logic [1:0][26:0][1:0]    set_kind,
  output logic [1:0][26:0][4:0]    set_loc,
  output logic [1:0][15:0][4:0]    set_tc_luma,
  output logic [1:0][3:0][4:0]     set_tc_cb,
  output logic [1:0][3:0][4:0]     set_tc_cr,

  input  logic                     free_valid,
  input  logic                     free_set,
  input  logic                     redo_valid,
  input  logic                     redo_set,
  input  logic [15:0]              redo_mb,
  input  logic [15:0]              redo_slice_mb,
  input  logic                     redo_posted,

  output logic                     format_err
);

  localparam int WORD_BITS = 6;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // kind and place of block index in a macroblock, {kind, loc}
  function automatic logic [6:0] block_place(input logic [2:0] mb_kind,
                                             input logic [3:0] cbp_luma,
                                             input logic [4:0] index);
    logic       intra16;
    logic [3:0] luma;
    logic [4:0] luma_blocks;
    logic [4:0] position;
    logic [4:0] chroma_index;
    logic [1:0] rank;
    logic [1:0] block8;
    logic [1:0] seen;
    logic [6:0] place;
    intra16 = mb_kind == 3'd1;
    luma = intra16 ? {4{cbp_luma != 4'd0}} : cbp_luma;
    luma_blocks = 5'd0;
    for (int b = 0; b < 4; b++) begin
      luma_blocks = luma_blocks + {2'd0, luma[b], 2'd0};
    end
    position = index - {4'd0, intra16};
    rank = position[3:2];
    block8 = 2'd0;
    seen = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (luma[b]) begin
        if (seen == rank) begin
          block8 = 2'(b);
        end
        seen = seen + 2'd1;
      end
    end
    chroma_index = position - luma_blocks;
    if (intra16 && index == 5'd0) begin
      place = {2'd0, 5'd26};
    end else if (position < luma_blocks) begin
      place = {intra16 ? 2'd1 : 2'd0, 1'b0, block8, position[1:0]};
    end else if (chroma_index < 5'd2) begin
      place = {2'd2, 5'd24 + chroma_index};
    end else begin
      place = {2'd1, 5'd16 + chroma_index - 5'd2};
    end
    return place;
  endfunction

  function automatic logic [4:0] block_count(input logic [2:0] mb_kind,
                                             input logic [5:0] cbp);
    logic       intra16;
    logic [3:0] luma;
    logic [4:0] count;
    intra16 = mb_kind == 3'd1;
    luma = intra16 ? {4{cbp[3:0] != 4'd0}} : cbp[3:0];
    count = {4'd0, intra16};
    for (int b = 0; b < 4; b++) begin
      count = count + {2'd0, luma[b], 2'd0};
    end
    if (cbp[5:4] != 2'd0) begin
      count = count + 5'd2;
    end
    if (cbp[5]) begin
      count = count + 5'd8;
    end
    if (mb_kind == 3'd6) begin
      count = 5'd0;
    end
    return count;
  endfunction

  // port registers and skid buffer
  logic         ready_reg;
  logic         edge_valid;
  logic         edge_header;
  logic [255:0] edge_data;
  logic [1:0]   skid_count;
  logic [1:0]   skid_header;
  logic [255:0] skid_data [2];

  assign q_ready = ready_reg & ~rst;

  always_ff @(posedge clk) begin
    edge_valid <= q_valid & q_ready;
    edge_header <= q_header;
    edge_data <= q_data;
  end

  logic         head_valid;
  logic         head_header;
  logic [255:0] head_data;
  logic         head_take;

  assign head_valid = skid_count != 2'd0 || edge_valid;
  assign head_header = skid_count != 2'd0 ? skid_header[0] : edge_header;
  assign head_data = skid_count != 2'd0 ? skid_data[0] : edge_data;

  logic [1:0] skid_count_next;

  always_comb begin
    skid_count_next = skid_count;
    if (edge_valid && !head_take) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!edge_valid && head_take && skid_count != 2'd0) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // a beat can still land in the edge register after ready falls, so ready
  // leaves room for that beat and for one more
  logic ready_room;
  logic ready_pause;
  logic barrier_hold;

  assign ready_room = ({1'b0, skid_count_next} + {2'd0, ready_reg}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_reg <= ready_room && !ready_pause && !barrier_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd0) begin
      if (edge_valid && !head_take) begin
        skid_data[0] <= edge_data;
        skid_header[0] <= edge_header;
      end
    end else if (skid_count == 2'd1) begin
      if (head_take) begin
        skid_data[0] <= edge_data;
        skid_header[0] <= edge_header;
      end else if (edge_valid) begin
        skid_data[1] <= edge_data;
        skid_header[1] <= edge_header;
      end
    end else if (head_take) begin
      skid_data[0] <= skid_data[1];
      skid_header[0] <= skid_header[1];
      skid_data[1] <= edge_data;
      skid_header[1] <= edge_header;
    end
  end

  // picture barrier, counting every beat transferred at the port
  logic [2:0]  edge_mb_kind;
  logic [5:0]  edge_cbp;
  logic        edge_pic_end;
  logic        edge_none;
  logic        edge_one;
  logic [4:0]  port_left;
  logic        port_end;
  logic        next_header;
  logic        next_final;
  logic        final_seen;
  logic        barrier_armed;
  logic        armed_next;
  logic        picture_busy;
  logic        port_resend;
  logic        resend_next;
  logic        wait_picture;
  logic [15:0] redo_mb_reg;
  logic [15:0] redo_slice_reg;
  logic [1:0]  set_busy;

  assign edge_mb_kind = edge_data[34:32];
  assign edge_cbp = edge_data[47:42];
  assign edge_pic_end = edge_data[74];
  assign edge_none = edge_mb_kind == 3'd6 || (edge_mb_kind != 3'd1 && edge_cbp == 6'd0);
  assign edge_one = edge_mb_kind == 3'd1 && edge_cbp == 6'd0;

  always_comb begin
    if (edge_valid && edge_header) begin
      next_header = edge_none;
      next_final = edge_one && edge_pic_end;
      final_seen = edge_none && edge_pic_end;
    end else if (edge_valid) begin
      next_header = port_left <= 5'd1;
      next_final = port_left == 5'd2 && port_end;
      final_seen = port_left == 5'd1 && port_end;
    end else begin
      next_header = port_left == 5'd0;
      next_final = port_left == 5'd1 && port_end;
      final_seen = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_left <= 5'd0;
      port_end <= 1'b0;
    end else if (edge_valid) begin
      if (edge_header) begin
        port_left <= block_count(edge_mb_kind, edge_cbp);
        port_end <= edge_pic_end;
      end else if (port_left != 5'd0) begin
        port_left <= port_left - 5'd1;
      end
    end
  end

  // any beat after the final one belongs to a resend or to the next picture
  assign armed_next = edge_valid ? final_seen : barrier_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_armed <= 1'b0;
    end else begin
      barrier_armed <= armed_next;
    end
  end

  // resent record awaited at the port, up to its transfer
  assign resend_next = redo_valid
                    || (port_resend && !(edge_valid && edge_header
                                         && edge_data[15:0] == redo_mb_reg
                                         && edge_data[31:16] == redo_slice_reg));

  always_ff @(posedge clk) begin
    if (rst) begin
      port_resend <= 1'b0;
    end else begin
      port_resend <= resend_next;
    end
  end

  // a beat that may be a picture's final one is followed by a cycle without
  // ready, since ready is registered; before a resent record or after a core
  // reset any beat may be a header
  assign ready_pause = ready_reg && (next_header || next_final || resend_next || wait_picture);

  assign picture_busy = set_busy != 2'b00 || skid_count != 2'd0 || edge_valid;
  assign barrier_hold = armed_next && (redo_posted || (picture_busy && !resend_next));

  // record fields of the head beat
  logic [15:0] head_mb_addr;
  logic [15:0] head_slice_mb;
  logic [2:0]  head_mb_kind;
  logic        head_pic_start;
  logic [5:0]  head_cbp;
  logic [4:0]  head_nblocks;

  assign head_mb_addr = head_data[15:0];
  assign head_slice_mb = head_data[31:16];
  assign head_mb_kind = head_data[34:32];
  assign head_pic_start = head_data[35];
  assign head_cbp = head_data[47:42];
  assign head_nblocks = block_count(head_mb_kind, head_cbp);

  // fill state
  logic                 wait_redo;
  logic                 fill_set;
  logic                 in_blocks;
  logic [2:0]           fill_mb_kind;
  logic [3:0]           fill_luma;
  logic [4:0]           block_index;
  logic [4:0]           last_index;
  logic [LANE_BITS-1:0] block_lane;
  logic [WORD_BITS-1:0] block_word;

  logic [1:0] set_header_done;
  logic [1:0] set_blocks_done;
  logic [2:0] set_mb_kind [2];
  logic [3:0] set_luma [2];

  // header write and TotalCoeff pipeline
  logic         hold_active;
  logic         hold_set;
  logic [1:0]   hold_word;
  logic [255:0] hold_data;
  logic         count_valid;
  logic         count_set;
  logic         count_last;
  logic [1:0]   count_kind;
  logic [4:0]   count_loc;
  logic [15:0]  count_nonzero;
  logic         store_valid;
  logic         store_set;
  logic         store_last;
  logic [4:0]   store_loc;
  logic [4:0]   store_total;

  // head beat decode
  logic header_wanted;
  logic fill_free;
  logic take_record;
  logic take_block;
  logic drop_beat;
  logic abandon;
  logic record_error;

  assign header_wanted = wait_picture ? head_pic_start :
                         wait_redo ? head_mb_addr == redo_mb_reg && head_slice_mb == redo_slice_reg :
                         1'b1;

  assign fill_free = !set_busy[fill_set]
                  && !hold_active
                  && !(count_valid && count_set == fill_set)
                  && !(store_valid && store_set == fill_set);

  // a picture start also waits at the head until both sets are free
  always_comb begin
    take_record = 1'b0;
    take_block = 1'b0;
    drop_beat = 1'b0;
    abandon = 1'b0;
    record_error = 1'b0;
    if (head_valid && !redo_valid) begin
      if (head_header) begin
        if (!header_wanted) begin
          drop_beat = 1'b1;
        end else if (in_blocks) begin
          abandon = 1'b1;
        end else if (head_mb_kind == 3'd7) begin
          record_error = 1'b1;
        end else if (fill_free && !(head_pic_start && set_busy != 2'b00)) begin
          take_record = 1'b1;
        end
      end else if (in_blocks) begin
        take_block = 1'b1;
      end else begin
        drop_beat = 1'b1;
      end
    end
  end

  assign head_take = take_record || take_block || drop_beat || record_error;

  logic block_error;
  logic record_last;
  logic block_last;

  assign block_error = drop_beat && !head_header && !wait_picture && !wait_redo;
  assign record_last = take_record && head_nblocks == 5'd0;
  assign block_last = take_block && block_index == last_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      format_err <= 1'b0;
    end else begin
      format_err <= block_error || abandon || record_error;
    end
  end

  // drop modes
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_picture <= 1'b1;
      wait_redo <= 1'b0;
    end else if (redo_valid) begin
      wait_picture <= 1'b0;
      wait_redo <= 1'b1;
    end else if (take_record || record_error) begin
      wait_picture <= 1'b0;
      wait_redo <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (redo_valid) begin
      redo_mb_reg <= redo_mb;
      redo_slice_reg <= redo_slice_mb;
    end
  end

  // macroblock being filled
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_set <= 1'b0;
      in_blocks <= 1'b0;
    end else if (redo_valid) begin
      fill_set <= redo_set;
      in_blocks <= 1'b0;
    end else begin
      if (record_last || block_last) begin
        fill_set <= ~fill_set;
      end
      if (abandon || block_last) begin
        in_blocks <= 1'b0;
      end else if (take_record && head_nblocks != 5'd0) begin
        in_blocks <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_record) begin
      fill_mb_kind <= head_mb_kind;
      fill_luma <= head_cbp[3:0];
      last_index <= head_nblocks - 5'd1;
      block_index <= 5'd0;
      block_lane <= '0;
      block_word <= '0;
    end else if (take_block) begin
      block_index <= block_index + 5'd1;
      if (block_lane == LAST_LANE) begin
        block_lane <= '0;
        block_word <= block_word + 1'b1;
      end else begin
        block_lane <= block_lane + 1'b1;
      end
    end
  end

  // bank writes, one write data register per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane_write
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_we[l] <= 1'b0;
      end else begin
        bank_we[l] <= take_block && block_lane == l;
      end
    end

    always_ff @(posedge clk) begin
      if (take_block && block_lane == l) begin
        bank_wdata[l] <= head_data;
        bank_waddr[l] <= block_word;
        bank_wset[l] <= fill_set;
      end
    end
  end

  // header record into the header memory, one word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_active <= 1'b0;
      hold_word <= 2'd0;
    end else if (take_record) begin
      hold_active <= 1'b1;
      hold_word <= 2'd0;
    end else if (hold_active) begin
      hold_word <= hold_word + 2'd1;
      if (hold_word == 2'd3) begin
        hold_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_record) begin
      hold_data <= head_data;
      hold_set <= fill_set;
    end else if (hold_active) begin
      hold_data <= {64'd0, hold_data[255:64]};
    end
  end

  assign hdr_we = hold_active;
  assign hdr_wset = hold_set;
  assign hdr_waddr = hold_word;
  assign hdr_wdata = hold_data[63:0];

  // TotalCoeff over the coded slots
  logic [6:0] block_kind_loc;

  assign block_kind_loc = block_place(fill_mb_kind, fill_luma, block_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= take_block;
    end
  end

  always_ff @(posedge clk) begin
    if (take_block) begin
      count_set <= fill_set;
      count_last <= block_last;
      count_kind <= block_kind_loc[6:5];
      count_loc <= block_kind_loc[4:0];
      for (int i = 0; i < 16; i++) begin
        count_nonzero[i] <= head_data[16*i +: 16] != 16'd0;
      end
    end
  end

  logic [15:0] coded_nonzero;
  logic [4:0]  coded_total;

  always_comb begin
    coded_nonzero = count_nonzero;
    if (count_kind == 2'd1) begin
      coded_nonzero[0] = 1'b0;
    end
    if (count_kind == 2'd2) begin
      coded_nonzero[15:4] = 12'd0;
    end
    coded_total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      coded_total = coded_total + {4'd0, coded_nonzero[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      store_set <= count_set;
      store_last <= count_last;
      store_loc <= count_loc;
      store_total <= coded_total;
    end
  end

  // set registers
  logic [1:0] kind_decode_pending;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic take_here;
    logic free_here;

    assign take_here = take_record && fill_set == s;
    assign free_here = redo_valid || (free_valid && free_set == s);

    always_ff @(posedge clk) begin
      if (rst || free_here) begin
        set_busy[s] <= 1'b0;
        set_header_done[s] <= 1'b0;
        set_blocks_done[s] <= 1'b0;
        set_full[s] <= 1'b0;
      end else begin
        if (take_here) begin
          set_busy[s] <= 1'b1;
          set_header_done[s] <= 1'b0;
          set_blocks_done[s] <= head_nblocks == 5'd0;
        end else if (abandon && fill_set == s) begin
          set_busy[s] <= 1'b0;
        end
        if (hold_active && hold_word == 2'd3 && hold_set == s) begin
          set_header_done[s] <= 1'b1;
        end
        if (store_valid && store_last && store_set == s) begin
          set_blocks_done[s] <= 1'b1;
        end
        set_full[s] <= set_busy[s] && set_header_done[s] && set_blocks_done[s];
      end
    end

    always_ff @(posedge clk) begin
      if (take_here) begin
        set_mb_addr[s] <= head_mb_addr;
        set_mb_kind[s] <= head_mb_kind;
        set_pic_start[s] <= head_pic_start;
        set_luma[s] <= head_cbp[3:0];
        set_nblocks[s] <= head_nblocks;
      end
    end

    // block order is decoded the cycle after the record, long before full
    always_ff @(posedge clk) begin
      if (rst) begin
        kind_decode_pending[s] <= 1'b0;
      end else begin
        kind_decode_pending[s] <= take_here;
      end
    end

    for (genvar k = 0; k < 27; k++) begin : g_block
      logic [6:0] place;

      assign place = block_place(set_mb_kind[s], set_luma[s], 5'(k));

      always_ff @(posedge clk) begin
        if (kind_decode_pending[s]) begin
          set_kind[s][k] <= place[6:5];
          set_loc[s][k] <= place[4:0];
        end
      end
    end

    for (genvar p = 0; p < 24; p++) begin : g_total
      logic [4:0] value;

      always_ff @(posedge clk) begin
        if (take_here) begin
          value <= 5'd0;
        end else if (store_valid && store_set == s && store_loc == p) begin
          value <= store_total;
        end
      end

      if (p < 16) begin : g_luma
        assign set_tc_luma[s][p] = value;
      end else if (p < 20) begin : g_cb
        assign set_tc_cb[s][p-16] = value;
      end else begin : g_cr
        assign set_tc_cr[s][p-20] = value;
      end
    end
  end

endmodule
