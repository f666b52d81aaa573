module vlc_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        load_req,
  output logic        load_done,
  output logic [11:0] mtu,
  output logic [8:0]  width_mbs,
  output logic [8:0]  height_mbs,

  input  logic        ev_commit,
  input  logic        ev_slice,
  input  logic        ev_redo,
  input  logic        ev_oversize,
  input  logic        ev_level_err,
  input  logic        ev_format_err,

  input  logic        snap_valid,
  input  logic [11:0] snap_mtu,
  input  logic [8:0]  snap_width,
  input  logic [8:0]  snap_height,
  output logic        snap_loading,

  output logic        count_valid,
  output logic [5:0]  count_commit,
  output logic [5:0]  count_slice,
  output logic [5:0]  count_redo,
  output logic [5:0]  count_oversize,
  output logic        count_level_err,
  output logic        count_format_err
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_ASK,
    LOAD_RELEASE
  } load_state_t;

  logic        cross_rst;
  load_state_t load_state;
  logic        load_ask;
  logic        load_ask_sync;
  logic        load_owned;
  logic        load_finish;
  logic        load_copy;
  logic        answer_copy;
  logic        answer_keep;
  logic        answer_copy_sync;
  logic        answer_keep_sync;
  logic        answered;

  logic        event_toggle;
  logic        event_toggle_sync;
  logic        event_ack;
  logic        event_ack_sync;
  logic        handover;
  logic [5:0]  pending_commit;
  logic [5:0]  pending_slice;
  logic [5:0]  pending_redo;
  logic [5:0]  pending_oversize;
  logic        pending_level_err;
  logic        pending_format_err;
  logic [5:0]  held_commit;
  logic [5:0]  held_slice;
  logic [5:0]  held_redo;
  logic [5:0]  held_oversize;
  logic        held_level_err;
  logic        held_format_err;
  logic        take;

  // sys_rst into clk: level synchronizer
  // the core side of both handshakes is reset from sys_rst, not rst, so a
  // core reset never cuts a handshake in half. A load that a core reset
  // meets runs to its end without a copy or load_done. This needs sys_rst
  // to last three clk cycles, which one sys_clk cycle does. While cross_rst
  // is up, a load that the core asks for, or has under way, ends at once
  // without a copy, so the core goes on coding with its shadow copy.
  vlc_sync u_sync_cross_rst (
    .clk (clk),
    .rst (1'b0),
    .d   (sys_rst),
    .q   (cross_rst)
  );

  // snapshot load: four-phase handshake
  // load_ask crosses to sys_clk and the sys side answers on one of two
  // lines, answer_copy (snapshot held for the copy) or answer_keep (no
  // snapshot). The snapshot crosses as held data, taken only on
  // answer_copy_sync.
  vlc_sync u_sync_load_ask (
    .clk (sys_clk),
    .rst (sys_rst),
    .d   (load_ask),
    .q   (load_ask_sync)
  );

  always_ff @(posedge sys_clk) begin
    if (sys_rst || !load_ask_sync) begin
      answer_copy <= 1'b0;
      answer_keep <= 1'b0;
    end else if (!answer_copy && !answer_keep) begin
      answer_copy <= snap_valid;
      answer_keep <= !snap_valid;
    end
  end

  assign snap_loading = answer_copy;

  vlc_sync u_sync_answer_copy (
    .clk (clk),
    .rst (cross_rst),
    .d   (answer_copy),
    .q   (answer_copy_sync)
  );

  vlc_sync u_sync_answer_keep (
    .clk (clk),
    .rst (cross_rst),
    .d   (answer_keep),
    .q   (answer_keep_sync)
  );

  assign answered = answer_copy_sync | answer_keep_sync;

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      load_state <= LOAD_IDLE;
      load_ask <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_req && !rst) begin
            load_ask <= 1'b1;
            load_state <= LOAD_ASK;
          end
        end
        LOAD_ASK: begin
          if (answered) begin
            load_ask <= 1'b0;
            load_state <= LOAD_RELEASE;
          end
        end
        default: begin
          if (!answered) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cross_rst) begin
      load_owned <= 1'b0;
    end else if (load_state == LOAD_IDLE && load_req) begin
      load_owned <= 1'b1;
    end
  end

  assign load_copy = load_state == LOAD_ASK && answer_copy_sync && load_owned && !cross_rst;

  assign load_finish = (load_state == LOAD_ASK && answered && load_owned && !cross_rst)
                       || (cross_rst && load_req && !load_done);

  // shadow copy
  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
      mtu <= 12'd1400;
      width_mbs <= 9'd120;
      height_mbs <= 9'd68;
    end else begin
      load_done <= load_finish;
      if (load_copy) begin
        mtu <= snap_mtu;
        width_mbs <= snap_width;
        height_mbs <= snap_height;
      end
    end
  end

  // core events: two-phase toggle handshake
  // the pending counts move into the held registers when event_toggle
  // flips, and stay there until event_ack returns. A round trip takes about
  // 25 clk cycles at 200 MHz, well inside the 63 events a count holds.
  assign handover = event_toggle == event_ack_sync
                    && (pending_commit != 6'd0 || pending_slice != 6'd0
                        || pending_redo != 6'd0 || pending_oversize != 6'd0
                        || pending_level_err || pending_format_err);

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      event_toggle <= 1'b0;
      pending_commit <= 6'd0;
      pending_slice <= 6'd0;
      pending_redo <= 6'd0;
      pending_oversize <= 6'd0;
      pending_level_err <= 1'b0;
      pending_format_err <= 1'b0;
    end else if (handover) begin
      event_toggle <= ~event_toggle;
      pending_commit <= {5'd0, ev_commit};
      pending_slice <= {5'd0, ev_slice};
      pending_redo <= {5'd0, ev_redo};
      pending_oversize <= {5'd0, ev_oversize};
      pending_level_err <= ev_level_err;
      pending_format_err <= ev_format_err;
    end else begin
      pending_commit <= pending_commit + {5'd0, ev_commit};
      pending_slice <= pending_slice + {5'd0, ev_slice};
      pending_redo <= pending_redo + {5'd0, ev_redo};
      pending_oversize <= pending_oversize + {5'd0, ev_oversize};
      pending_level_err <= pending_level_err | ev_level_err;
      pending_format_err <= pending_format_err | ev_format_err;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      held_commit <= pending_commit;
      held_slice <= pending_slice;
      held_redo <= pending_redo;
      held_oversize <= pending_oversize;
      held_level_err <= pending_level_err;
      held_format_err <= pending_format_err;
    end
  end

  vlc_sync u_sync_event (
    .clk (sys_clk),
    .rst (sys_rst),
    .d   (event_toggle),
    .q   (event_toggle_sync)
  );

  assign take = event_toggle_sync != event_ack;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      event_ack <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      event_ack <= event_toggle_sync;
      count_valid <= take;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (take) begin
      count_commit <= held_commit;
      count_slice <= held_slice;
      count_redo <= held_redo;
      count_oversize <= held_oversize;
      count_level_err <= held_level_err;
      count_format_err <= held_format_err;
    end
  end

  vlc_sync u_sync_event_ack (
    .clk (clk),
    .rst (cross_rst),
    .d   (event_ack),
    .q   (event_ack_sync)
  );

endmodule
