module vlc_packer #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   mb_valid,
  output logic                   mb_ready,
  input  logic                   mb_first,
  input  logic                   mb_skip,
  input  logic                   mb_p,
  input  logic [4:0]             mb_nblocks,
  input  logic                   mb_last_in_pic,
  input  logic [3:0]             mb_stream,
  input  logic                   mb_idr,
  input  logic                   flush,

  input  logic                   sh_valid,
  output logic                   sh_ready,
  input  logic [63:0]            sh_data,
  input  logic [6:0]             sh_bits,
  input  logic                   sh_last,

  input  logic                   hc_valid,
  output logic                   hc_ready,
  input  logic [63:0]            hc_data,
  input  logic [6:0]             hc_bits,
  input  logic                   hc_last,

  input  logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][63:0] lane_data,
  input  logic [LANES-1:0][6:0]  lane_bits,
  input  logic [LANES-1:0]       lane_last,

  input  logic [11:0]            mtu,
  output logic                   dec_valid,
  output logic                   dec_commit,
  output logic                   dec_oversize,

  output logic [3:0]             sb_ce,
  output logic [3:0]             sb_we,
  output logic [3:0][7:0]        sb_addr,
  output logic [3:0][63:0]       sb_wdata,
  input  logic [3:0][63:0]       sb_rdata,

  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [9:0]             rd_word,
  output logic [63:0]            rd_data,
  output logic                   rd_data_valid,

  output logic                   nal_valid,
  input  logic                   nal_ready,
  output logic [9:0]             nal_start,
  output logic [11:0]            nal_bytes,
  output logic [3:0]             nal_stream,
  output logic                   nal_idr,
  input  logic [9:0]             nal_free,

  output logic                   ev_slice,
  output logic                   ev_commit
);

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    RUN,
    MBHEAD,
    BLOCKS,
    DECIDE,
    DROP,
    RESTORE,
    SETTLE,
    TAIL_RUN,
    TAIL_STOP,
    TAIL_FLUSH,
    HANDOFF
  } phase_t;

  // sixteen words stay free because the room check is a cycle old and a
  // close still writes up to two words after its last chunk
  localparam logic [9:0]  ROOM_LIMIT    = 10'd1008;
  localparam logic [15:0] MB_BITS_LIMIT = 16'd3200;

  phase_t      phase;
  logic [1:0]  wait_count;
  logic        cur_first;
  logic        cur_skip;
  logic        cur_p;
  logic [4:0]  cur_nblocks;
  logic        cur_last_in_pic;
  logic        settle_close;
  logic [2:0]  lane;
  logic [4:0]  block;
  logic        room_ok;

  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [6:0]  chunk_bits;
  logic        chunk_layer;
  logic        chunk_flush;

  logic [63:0] acc;
  logic [5:0]  acc_bits;
  logic [9:0]  write_ptr;
  logic [9:0]  slice_words;
  logic [15:0] mb_bits;

  logic        word_valid;
  logic [63:0] word_data;
  logic [9:0]  word_index;

  logic        ep_valid;
  logic [7:0]  ep_flags;
  logic        zero_one;
  logic        zero_two;
  logic [12:0] ep_count;

  logic [16:0] skip_run;
  logic [17:0] run_value;
  logic [4:0]  run_msb;
  logic        run_pending;
  logic [6:0]  tail_bits;
  logic [63:0] run_code;
  logic [6:0]  run_bits;

  logic [4:0]  tail_size;
  logic [14:0] size_room;

  logic [9:0]  save_write_ptr;
  logic [63:0] save_acc;
  logic [5:0]  save_acc_bits;
  logic [9:0]  save_slice_words;
  logic [12:0] save_ep_count;
  logic        save_zero_one;
  logic        save_zero_two;
  logic [16:0] save_skip_run;

  logic [9:0]  slice_start;
  logic [11:0] slice_bytes;
  logic [3:0]  slice_stream;
  logic        slice_idr;

  logic [63:0] write_data;
  logic        read_valid_1;
  logic [1:0]  read_macro_1;
  logic        read_valid_2;
  logic [1:0]  read_macro_2;

  // chunk source

  logic        src_valid;
  logic [63:0] src_data;
  logic [6:0]  src_bits;
  logic        src_last;
  logic        src_layer;
  logic        src_flush;
  logic        lane_sel_valid;
  logic [63:0] lane_sel_data;
  logic [6:0]  lane_sel_bits;
  logic        lane_sel_last;
  logic        take;

  always_comb begin
    lane_sel_valid = 1'b0;
    lane_sel_data = '0;
    lane_sel_bits = '0;
    lane_sel_last = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == 3'(l)) begin
        lane_sel_valid = lane_valid[l];
        lane_sel_data = lane_data[l];
        lane_sel_bits = lane_bits[l];
        lane_sel_last = lane_last[l];
      end
    end
  end

  always_comb begin
    src_valid = 1'b0;
    src_data = '0;
    src_bits = '0;
    src_last = 1'b0;
    src_layer = 1'b0;
    src_flush = 1'b0;
    case (phase)
      HEADER: begin
        src_valid = sh_valid;
        src_data = sh_data;
        src_bits = sh_bits;
        src_last = sh_last;
      end
      RUN: begin
        src_valid = 1'b1;
        src_data = run_code;
        src_bits = run_bits;
      end
      MBHEAD: begin
        src_valid = hc_valid;
        src_data = hc_data;
        src_bits = hc_bits;
        src_last = hc_last;
        src_layer = 1'b1;
      end
      BLOCKS: begin
        src_valid = lane_sel_valid;
        src_data = lane_sel_data;
        src_bits = lane_sel_bits;
        src_last = lane_sel_last;
        src_layer = 1'b1;
      end
      TAIL_RUN: begin
        src_valid = run_pending;
        src_data = run_code;
        src_bits = run_bits;
      end
      TAIL_STOP: begin
        src_valid = 1'b1;
        src_data = 64'h8000_0000_0000_0000;
        src_bits = 7'd1;
      end
      TAIL_FLUSH: begin
        src_valid = 1'b1;
        src_flush = 1'b1;
      end
      default: ;
    endcase
  end

  assign take = src_valid && room_ok;
  assign sh_ready = (phase == HEADER) && room_ok;
  assign hc_ready = (phase == MBHEAD) && room_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = (phase == BLOCKS) && (lane == 3'(l)) && room_ok;
    end
  end

  assign mb_ready = (phase == IDLE);

  // sequencer

  logic        decide_now;
  logic        commit_now;
  logic        drained;
  logic        handoff_now;
  logic        restore_now;
  logic        flush_now;

  assign decide_now = (phase == DECIDE) && (wait_count == 2'd3);
  assign commit_now = cur_first || (!size_room[14] && ({1'b0, ep_count} <= size_room[13:0]));
  assign drained = !chunk_valid && !word_valid && !ep_valid;
  assign handoff_now = (phase == HANDOFF) && !chunk_valid && !word_valid && (!nal_valid || nal_ready);
  assign restore_now = (phase == RESTORE) || ((phase == DROP) && drained);
  assign flush_now = flush && ((phase == HEADER) || (phase == RUN) || (phase == MBHEAD)
                               || (phase == BLOCKS) || (phase == DECIDE));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      wait_count <= 2'd0;
    end else if (flush_now) begin
      phase <= DROP;
    end else begin
      case (phase)
        IDLE: begin
          if (mb_valid) begin
            wait_count <= 2'd0;
            if (mb_first) begin
              phase <= HEADER;
            end else if (mb_skip) begin
              phase <= DECIDE;
            end else if (mb_p) begin
              phase <= RUN;
            end else begin
              phase <= MBHEAD;
            end
          end
        end
        HEADER: begin
          if (take && src_last) begin
            if (cur_skip) begin
              phase <= DECIDE;
            end else if (cur_p) begin
              phase <= RUN;
            end else begin
              phase <= MBHEAD;
            end
          end
        end
        RUN: begin
          if (take) begin
            phase <= MBHEAD;
          end
        end
        MBHEAD: begin
          if (take && src_last) begin
            phase <= (cur_nblocks == 5'd0) ? DECIDE : BLOCKS;
          end
        end
        BLOCKS: begin
          if (take && src_last && (block == cur_nblocks - 5'd1)) begin
            phase <= DECIDE;
          end
        end
        DECIDE: begin
          wait_count <= wait_count + 2'd1;
          if (decide_now) begin
            if (!commit_now) begin
              phase <= RESTORE;
            end else if (cur_last_in_pic) begin
              phase <= TAIL_RUN;
            end else begin
              phase <= IDLE;
            end
          end
        end
        DROP: begin
          if (drained) begin
            phase <= SETTLE;
            wait_count <= 2'd0;
          end
        end
        RESTORE: begin
          phase <= SETTLE;
          wait_count <= 2'd0;
        end
        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count[0]) begin
            phase <= settle_close ? TAIL_RUN : IDLE;
          end
        end
        TAIL_RUN: begin
          if (take || !run_pending) begin
            phase <= TAIL_STOP;
          end
        end
        TAIL_STOP: begin
          if (take) begin
            phase <= TAIL_FLUSH;
          end
        end
        TAIL_FLUSH: begin
          if (take) begin
            phase <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (handoff_now) begin
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    settle_close <= (phase == RESTORE) || (settle_close && (phase != DROP));
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && mb_valid) begin
      cur_first <= mb_first;
      cur_skip <= mb_skip;
      cur_p <= mb_p;
      cur_nblocks <= mb_nblocks;
      cur_last_in_pic <= mb_last_in_pic;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == MBHEAD) begin
      lane <= 3'd0;
      block <= 5'd0;
    end else if (phase == BLOCKS && take && src_last) begin
      block <= block + 5'd1;
      lane <= (lane == 3'(LANES - 1)) ? 3'd0 : lane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_ok <= 1'b0;
    end else begin
      room_ok <= (write_ptr - nal_free) < ROOM_LIMIT;
    end
  end

  // chunk register

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      chunk_data <= src_data;
      chunk_bits <= src_bits;
      chunk_layer <= src_layer;
      chunk_flush <= src_flush;
    end
  end

  // merge into the word accumulator

  logic [127:0] shifted;
  logic [63:0]  merged;
  logic [6:0]   fill;
  logic         produce;
  logic [63:0]  produce_data;
  logic [63:0]  acc_next;
  logic [5:0]   acc_bits_next;

  always_comb begin
    shifted = {chunk_data, 64'd0} >> acc_bits;
    merged = acc | shifted[127:64];
    fill = {1'b0, acc_bits} + chunk_bits;
    if (chunk_flush) begin
      produce = (acc_bits != 6'd0);
      produce_data = acc;
      acc_next = '0;
      acc_bits_next = 6'd0;
    end else if (fill[6]) begin
      produce = 1'b1;
      produce_data = merged;
      acc_next = shifted[63:0];
      acc_bits_next = fill[5:0];
    end else begin
      produce = 1'b0;
      produce_data = merged;
      acc_next = merged;
      acc_bits_next = fill[5:0];
    end
  end

  logic accept_mb;
  assign accept_mb = (phase == IDLE) && mb_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 10'd0;
    end else if (restore_now) begin
      write_ptr <= save_write_ptr;
    end else if (chunk_valid && produce) begin
      write_ptr <= write_ptr + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restore_now) begin
      acc <= save_acc;
      acc_bits <= save_acc_bits;
      slice_words <= save_slice_words;
    end else if (accept_mb && mb_first) begin
      acc <= '0;
      acc_bits <= 6'd0;
      slice_words <= 10'd0;
    end else if (chunk_valid) begin
      acc <= acc_next;
      acc_bits <= acc_bits_next;
      if (produce) begin
        slice_words <= slice_words + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_mb) begin
      mb_bits <= 16'd0;
    end else if (chunk_valid && chunk_layer) begin
      mb_bits <= mb_bits + {9'd0, chunk_bits};
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid && chunk_flush) begin
      slice_bytes <= {slice_words[8:0], 3'b000} + {8'd0, 4'(({1'b0, acc_bits} + 7'd7) >> 3)};
    end
  end

  // word register

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= chunk_valid && produce;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid && produce) begin
      word_data <= produce_data;
      word_index <= write_ptr;
    end
  end

  // emulation prevention count, zero run carried between words

  logic [7:0] word_ep;
  logic       word_one;
  logic       word_two;

  always_comb begin
    logic one;
    logic two;
    logic zero;
    logic low;
    one = zero_one;
    two = zero_two;
    for (int i = 0; i < 8; i++) begin
      zero = (word_data[63 - 8 * i -: 8] == 8'd0);
      low = (word_data[63 - 8 * i -: 6] == 6'd0);
      word_ep[i] = two && low;
      two = zero && one;
      one = zero && !one;
    end
    word_one = one;
    word_two = two;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ep_valid <= 1'b0;
    end else begin
      ep_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      ep_flags <= word_ep;
    end
  end

  logic [3:0] ep_sum;

  always_comb begin
    ep_sum = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ep_sum = ep_sum + {3'd0, ep_flags[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (restore_now) begin
      zero_one <= save_zero_one;
      zero_two <= save_zero_two;
      ep_count <= save_ep_count;
    end else if (accept_mb && mb_first) begin
      zero_one <= 1'b0;
      zero_two <= 1'b0;
      ep_count <= 13'd0;
    end else begin
      if (word_valid) begin
        zero_one <= word_one;
        zero_two <= word_two;
      end
      if (ep_valid) begin
        ep_count <= ep_count + {9'd0, ep_sum};
      end
    end
  end

  // pending skip run and its ue(v) code

  always_ff @(posedge clk) begin
    if (restore_now) begin
      skip_run <= save_skip_run;
    end else if (accept_mb) begin
      if (mb_first) begin
        skip_run <= {16'd0, mb_skip};
      end else if (mb_skip) begin
        skip_run <= skip_run + 17'd1;
      end
    end else if (phase == RUN && take) begin
      skip_run <= 17'd0;
    end
  end

  // the code of the pending run is ready two cycles after the run changes and
  // its length one cycle after, so a restore waits two cycles in SETTLE
  logic [17:0] next_run_value;
  logic [4:0]  next_run_msb;

  always_comb begin
    next_run_value = {1'b0, skip_run} + 18'd1;
    next_run_msb = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (next_run_value[i]) begin
        next_run_msb = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    run_value <= next_run_value;
    run_msb <= next_run_msb;
    run_pending <= cur_p && (skip_run != 17'd0);
    tail_bits <= 7'd1 + ((cur_p && (skip_run != 17'd0)) ? 7'({next_run_msb, 1'b1}) : 7'd0);
  end

  always_ff @(posedge clk) begin
    run_code <= {46'd0, run_value} << (6'd63 - {run_msb, 1'b0});
    run_bits <= 7'({run_msb, 1'b1});
  end

  // P(n) <= MTU is tested as E <= MTU - 8W - (1 + q + ceil(q / 2)), where
  // q = R - 8W = ceil((b + t) / 8) needs only the accumulator fill b and the tail t

  logic [6:0] tail_fill;
  logic [3:0] tail_bytes;
  logic [2:0] tail_half;

  always_comb begin
    tail_fill = {1'b0, acc_bits} + tail_bits;
    tail_bytes = 4'((tail_fill + 7'd7) >> 3);
    tail_half = 3'((tail_bytes + 4'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    tail_size <= 5'd1 + {1'b0, tail_bytes} + {2'b00, tail_half};
    size_room <= {3'b000, mtu} - {2'b00, slice_words, 3'b000} - {10'd0, tail_size};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      ev_commit <= 1'b0;
    end else begin
      dec_valid <= decide_now && !flush_now;
      ev_commit <= decide_now && !flush_now && commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_now) begin
      dec_commit <= commit_now;
      dec_oversize <= mb_bits > MB_BITS_LIMIT;
    end
  end

  // state saved at every macroblock start

  always_ff @(posedge clk) begin
    if (accept_mb) begin
      save_write_ptr <= write_ptr;
      save_skip_run <= mb_first ? 17'd0 : skip_run;
      save_acc <= mb_first ? 64'd0 : acc;
      save_acc_bits <= mb_first ? 6'd0 : acc_bits;
      save_slice_words <= mb_first ? 10'd0 : slice_words;
      save_ep_count <= mb_first ? 13'd0 : ep_count;
      save_zero_one <= mb_first ? 1'b0 : zero_one;
      save_zero_two <= mb_first ? 1'b0 : zero_two;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_mb && mb_first) begin
      slice_start <= write_ptr;
      slice_stream <= mb_stream;
      slice_idr <= mb_idr;
    end
  end

  // slice hand-off

  always_ff @(posedge clk) begin
    if (rst) begin
      nal_valid <= 1'b0;
      ev_slice <= 1'b0;
    end else begin
      ev_slice <= nal_valid && nal_ready;
      if (handoff_now) begin
        nal_valid <= 1'b1;
      end else if (nal_ready) begin
        nal_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_now) begin
      nal_start <= slice_start;
      nal_bytes <= slice_bytes;
      nal_stream <= slice_stream;
      nal_idr <= slice_idr;
    end
  end

  // slice buffer ports; a write wins over a read of the same macro

  logic [3:0] write_hit;
  logic [3:0] read_hit;

  assign rd_ready = !(word_valid && (word_index[1:0] == rd_word[1:0]));

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_hit[m] = word_valid && (word_index[1:0] == 2'(m));
      read_hit[m] = rd_valid && rd_ready && (rd_word[1:0] == 2'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_ce <= 4'd0;
      sb_we <= 4'd0;
    end else begin
      sb_ce <= write_hit | read_hit;
      sb_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_hit[m]) begin
        sb_addr[m] <= word_index[9:2];
      end else if (read_hit[m]) begin
        sb_addr[m] <= rd_word[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_data <= word_data;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sb_wdata[m] = write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= rd_valid && rd_ready;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_1 <= rd_word[1:0];
    read_macro_2 <= read_macro_1;
  end

  assign rd_data = sb_rdata[read_macro_2];
  assign rd_data_valid = read_valid_2;

endmodule
