module vlc_mb_control #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [1:0]              set_full,
  input  logic [1:0][15:0]        set_mb_addr,
  input  logic [1:0]              set_pic_start,
  input  logic [1:0][4:0]         set_nblocks,
  input  logic [1:0][26:0][1:0]   set_kind,

  output logic                    free_valid,
  output logic                    free_set,
  output logic                    redo_valid,
  output logic                    redo_set,
  output logic [15:0]             redo_mb,
  output logic [15:0]             redo_slice_mb,

  output logic                    load_req,
  input  logic                    load_done,
  input  logic [8:0]              width_mbs,
  input  logic [8:0]              height_mbs,

  output logic                    start,
  output logic                    start_set,
  output logic                    start_first,
  output logic [15:0]             start_slice_mb,
  output logic                    header_commit,
  output logic                    header_flush,
  input  logic                    info_valid,
  input  logic                    info_stale,
  input  logic                    info_skip,
  input  logic                    info_intra,
  input  logic [26:0][4:0]        info_nc,
  input  logic [5:0]              info_qp,
  input  logic [3:0]              info_stream,
  input  logic                    info_idr,
  input  logic                    info_p_picture,

  output logic [LANES-1:0]        cmd_valid,
  input  logic [LANES-1:0]        cmd_ready,
  output logic [LANES-1:0]        cmd_set,
  output logic [LANES-1:0][2:0]   cmd_word,
  output logic [LANES-1:0][1:0]   cmd_kind,
  output logic [LANES-1:0][4:0]   cmd_nc,
  output logic                    lane_flush,
  input  logic [LANES-1:0]        lane_level_err,

  output logic                    sh_start,
  output logic [15:0]             sh_first_mb,
  output logic [5:0]              sh_slice_qp,

  output logic                    mb_valid,
  input  logic                    mb_ready,
  output logic                    mb_first,
  output logic                    mb_skip,
  output logic                    mb_p,
  output logic [4:0]              mb_nblocks,
  output logic                    mb_last_in_pic,
  output logic [3:0]              mb_stream,
  output logic                    mb_idr,
  input  logic                    dec_valid,
  input  logic                    dec_commit,
  input  logic                    dec_oversize,
  input  logic                    slice_closed,

  output logic                    q_redo_valid,
  input  logic                    q_redo_ready,
  output logic                    q_redo_replay,
  output logic [3:0]              q_redo_stream,
  output logic [15:0]             q_redo_slice_mb,
  output logic [15:0]             q_redo_mb,
  output logic                    redo_posted,

  input  logic                    format_err,
  output logic                    ev_commit,
  output logic                    ev_slice,
  output logic                    ev_redo,
  output logic                    ev_oversize,
  output logic                    ev_level_err,
  output logic                    ev_format_err
);

  localparam int SLOTS = (27 + LANES - 1) / LANES;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SIZE,
    START,
    INFO,
    STALE,
    DECIDE,
    CLOSE,
    DROP
  } state_t;

  state_t      state;
  logic        take_set;
  logic        slice_first;
  logic [15:0] slice_start;
  logic [1:0]  size_wait;
  logic        redo_pending;
  logic        redo_valid_reg;

  logic [15:0] current_mb;
  logic        current_intra;

  assign current_mb = set_mb_addr[take_set];

  always_ff @(posedge clk) begin
    if (state == INFO && info_valid) begin
      current_intra <= info_intra;
    end
  end

  // picture area, three stages from the shadow copy
  logic [11:0] area_part [3];
  logic [17:0] area;
  logic [15:0] last_mb;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      area_part[i] <= ({3'd0, width_mbs} & {12{height_mbs[3*i]}})
                    + ({2'd0, width_mbs, 1'b0} & {12{height_mbs[3*i+1]}})
                    + ({1'd0, width_mbs, 2'b0} & {12{height_mbs[3*i+2]}});
    end
    area <= {6'd0, area_part[0]} + {3'd0, area_part[1], 3'd0} + {area_part[2], 6'd0};
    last_mb <= 16'(area - 18'd1);
  end

  // sequence
  logic load_lanes;
  logic issue_redo;
  logic redo_replay;
  logic [15:0] redo_target_mb;
  logic [15:0] redo_target_slice;
  logic flush_now;

  always_comb begin
    load_lanes = 1'b0;
    issue_redo = 1'b0;
    redo_replay = 1'b1;
    redo_target_mb = current_mb;
    redo_target_slice = current_mb;
    flush_now = 1'b0;
    if (state == INFO && info_valid && !info_stale) begin
      load_lanes = 1'b1;
    end
    if (state == STALE && !redo_pending) begin
      issue_redo = 1'b1;
      redo_target_slice = slice_start;
      flush_now = 1'b1;
    end
    if (state == CLOSE && !redo_pending) begin
      issue_redo = 1'b1;
      redo_replay = current_intra;
      flush_now = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      take_set <= 1'b0;
      slice_first <= 1'b1;
      slice_start <= 16'd0;
      size_wait <= 2'd0;
      load_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (set_full[take_set]) begin
            if (set_pic_start[take_set]) begin
              slice_first <= 1'b1;
              slice_start <= 16'd0;
              load_req <= 1'b1;
              state <= LOAD;
            end else begin
              state <= START;
            end
          end
        end
        LOAD: begin
          if (load_done) begin
            load_req <= 1'b0;
            size_wait <= 2'd3;
            state <= SIZE;
          end
        end
        SIZE: begin
          size_wait <= size_wait - 2'd1;
          if (size_wait == 2'd0) begin
            state <= START;
          end
        end
        START: begin
          state <= INFO;
        end
        INFO: begin
          if (info_valid) begin
            state <= info_stale ? STALE : DECIDE;
          end
        end
        STALE: begin
          if (!redo_pending) begin
            state <= DROP;
          end
        end
        DECIDE: begin
          if (dec_valid) begin
            if (dec_commit) begin
              take_set <= ~take_set;
              slice_first <= 1'b0;
              state <= IDLE;
            end else begin
              state <= CLOSE;
            end
          end
        end
        CLOSE: begin
          if (!redo_pending) begin
            slice_first <= 1'b1;
            slice_start <= current_mb;
            state <= current_intra ? DROP : START;
          end
        end
        // ingress clears the full flags a cycle after the re-request
        DROP: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // header unit
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      header_commit <= 1'b0;
      header_flush <= 1'b0;
      lane_flush <= 1'b0;
    end else begin
      start <= state == START;
      header_commit <= state == DECIDE && dec_valid && dec_commit;
      header_flush <= flush_now;
      lane_flush <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      start_set <= take_set;
      start_first <= slice_first;
      start_slice_mb <= slice_start;
    end
  end

  // sets back to ingress
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      redo_valid <= 1'b0;
    end else begin
      free_valid <= state == DECIDE && dec_valid && dec_commit;
      redo_valid <= issue_redo && redo_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      free_set <= take_set;
    end
    if (issue_redo) begin
      redo_set <= take_set;
      redo_mb <= redo_target_mb;
      redo_slice_mb <= redo_target_slice;
    end
  end

  // notice and re-request port
  // the ready pin clears valid on the edge of the transfer itself, so a
  // notice is never taken twice
  assign redo_pending = redo_valid_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      redo_valid_reg <= 1'b0;
    end else begin
      redo_valid_reg <= issue_redo || (redo_valid_reg && !q_redo_ready);
    end
  end

  assign q_redo_valid = redo_valid_reg & ~rst;
  assign redo_posted = redo_valid_reg;

  always_ff @(posedge clk) begin
    if (issue_redo) begin
      q_redo_replay <= redo_replay;
      q_redo_stream <= mb_stream;
      q_redo_slice_mb <= redo_target_slice;
      q_redo_mb <= redo_target_mb;
    end
  end

  // macroblock to the packer and the slice header
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_valid <= 1'b0;
      sh_start <= 1'b0;
    end else begin
      if (load_lanes) begin
        mb_valid <= 1'b1;
      end else if (mb_ready || flush_now) begin
        mb_valid <= 1'b0;
      end
      sh_start <= load_lanes && slice_first;
    end
  end

  always_ff @(posedge clk) begin
    if (state == INFO && info_valid) begin
      mb_first <= slice_first;
      mb_skip <= info_skip;
      mb_p <= info_p_picture;
      mb_nblocks <= info_skip ? 5'd0 : set_nblocks[take_set];
      mb_last_in_pic <= current_mb == last_mb;
      mb_stream <= info_stream;
      mb_idr <= info_idr;
      sh_first_mb <= slice_start;
      sh_slice_qp <= info_qp;
    end
  end

  // block commands, a queue of slots for each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SLOTS-1:0]      slot_valid;
    logic [SLOTS-1:0][1:0] slot_kind;
    logic [SLOTS-1:0][4:0] slot_nc;
    logic [2:0]            word;
    logic                  shift;

    assign shift = cmd_valid[l] && cmd_ready[l];

    always_ff @(posedge clk) begin
      if (rst || flush_now) begin
        slot_valid <= '0;
      end else if (load_lanes) begin
        for (int j = 0; j < SLOTS; j++) begin
          slot_valid[j] <= l + j * LANES < 27 && 5'(l + j * LANES) < set_nblocks[take_set] && !info_skip;
        end
      end else if (shift) begin
        slot_valid <= {1'b0, slot_valid[SLOTS-1:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (load_lanes) begin
        word <= 3'd0;
        for (int j = 0; j < SLOTS; j++) begin
          if (l + j * LANES < 27) begin
            slot_kind[j] <= set_kind[take_set][l + j * LANES];
            slot_nc[j] <= info_nc[l + j * LANES];
          end else begin
            slot_kind[j] <= 2'd0;
            slot_nc[j] <= 5'd0;
          end
        end
      end else if (shift) begin
        word <= word + 3'd1;
        slot_kind <= {2'd0, slot_kind[SLOTS-1:1]};
        slot_nc <= {5'd0, slot_nc[SLOTS-1:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (load_lanes) begin
        cmd_set[l] <= take_set;
      end
    end

    assign cmd_valid[l] = slot_valid[0];
    assign cmd_kind[l] = slot_kind[0];
    assign cmd_nc[l] = slot_nc[0];
    assign cmd_word[l] = word;
  end

  // events for the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_commit <= 1'b0;
      ev_slice <= 1'b0;
      ev_redo <= 1'b0;
      ev_oversize <= 1'b0;
      ev_level_err <= 1'b0;
      ev_format_err <= 1'b0;
    end else begin
      ev_commit <= state == DECIDE && dec_valid && dec_commit;
      ev_slice <= slice_closed;
      ev_redo <= issue_redo && redo_replay;
      ev_oversize <= state == DECIDE && dec_valid && dec_commit && dec_oversize;
      ev_level_err <= |lane_level_err;
      ev_format_err <= format_err;
    end
  end

endmodule
