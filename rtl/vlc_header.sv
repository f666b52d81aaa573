module vlc_header (
  input  logic                  clk,
  input  logic                  rst,
  // verilator lint_off UNUSEDSIGNAL
  // no clock gate in this unit, and neighbours never lie below the macroblock
  input  logic                  test_en,
  input  logic [8:0]            height_mbs,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]            width_mbs,

  input  logic                  start,
  input  logic                  start_set,
  input  logic                  start_first,
  input  logic [15:0]           start_slice_mb,

  output logic [1:0]            hdr_ce,
  output logic [1:0]            hdr_addr,
  input  logic [63:0]           hdr_rdata,

  input  logic [1:0][4:0]       set_nblocks,
  input  logic [1:0][26:0][4:0] set_loc,
  input  logic [1:0][15:0][4:0] set_tc_luma,
  input  logic [1:0][3:0][4:0]  set_tc_cb,
  input  logic [1:0][3:0][4:0]  set_tc_cr,

  output logic                  ctx_ce,
  output logic                  ctx_we,
  output logic [7:0]            ctx_addr,
  output logic [191:0]          ctx_wdata,
  // verilator lint_off UNUSEDSIGNAL
  // the class and the spare context bits are written and never read back
  input  logic [191:0]          ctx_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic                  info_valid,
  output logic                  info_stale,
  output logic                  info_skip,
  output logic                  info_intra,
  output logic [26:0][4:0]      info_nc,
  output logic [5:0]            info_qp,
  output logic [3:0]            info_stream,
  output logic [7:0]            info_frame_num,
  output logic [7:0]            info_poc_lsb,
  output logic                  info_idr,
  output logic                  info_p_picture,
  output logic [7:0]            info_idr_pic_id,
  output logic [15:0]           info_mb_addr,

  output logic                  hc_valid,
  input  logic                  hc_ready,
  output logic [63:0]           hc_data,
  output logic [6:0]            hc_bits,
  output logic                  hc_last,

  input  logic                  commit,
  input  logic                  flush
);

  // Context word of one macroblock column, also the format of the left
  // context register (rows instead of columns):
  //
  //   bits     field
  //   19:0     luma TotalCoeff of the bottom 4x4 row, column i in 5i+4:5i
  //   29:20    Cb TotalCoeff of the bottom chroma row, columns 0 and 1
  //   39:30    Cr TotalCoeff, columns 0 and 1
  //   55:40    Intra4x4PredMode of the bottom row, 2 unless I_NxN
  //   56       intra macroblock
  //   82:57    motion vector of the left 8x8 half, {mvy[11:0], mvx[13:0]},
  //            zero when intra
  //   108:83   motion vector of the right 8x8 half
  //   127:109  zero
  //   143:128  first macroblock of the slice
  //   146:144  macroblock class as coded: mb_kind of the record, and 2 for
  //            a P_Skip record coded as P_L0_16x16
  //   191:147  zero
  //
  // A skipped macroblock needs no mark of its own, because its TotalCoeff
  // values are all 0 and its vectors are those of a 16x16 inter block. The
  // left register holds bits 108:0 and the slice start.
  localparam int EDGE = 109;
  localparam int SLICE = 128;
  localparam int CLASS = 144;

  // sequence, step counts the cycles after start
  logic [3:0]  step;
  logic        clear;
  logic        set_sel;
  logic        first;
  logic [15:0] slice_start;
  logic [15:0] own_slice;

  assign clear = start || flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
    end else if (start) begin
      step <= 4'd1;
    end else if (flush) begin
      step <= 4'd0;
    end else if (step != 4'd0 && step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      set_sel <= start_set;
      first <= start_first;
      slice_start <= start_slice_mb;
    end
  end

  // the slice start for the context, held like the edges until step 1
  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      own_slice <= slice_start;
    end
  end

  // record words 0 to 3
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ce <= 2'd0;
      hdr_addr <= 2'd0;
    end else if (start) begin
      hdr_ce <= start_set ? 2'b10 : 2'b01;
      hdr_addr <= 2'd0;
    end else if (!flush && step != 4'd0 && step <= 4'd3) begin
      hdr_ce <= set_sel ? 2'b10 : 2'b01;
      hdr_addr <= step[1:0];
    end else begin
      hdr_ce <= 2'd0;
    end
  end

  logic [15:0]      rec_mb_addr;
  logic [15:0]      rec_slice_mb;
  logic [2:0]       rec_kind;
  logic             rec_pic_start;
  logic [5:0]       rec_qp;
  logic [5:0]       rec_cbp;
  logic [1:0]       rec_i16_mode;
  logic [1:0]       rec_chroma_mode;
  logic [63:0]      rec_word2;
  logic [1:0][25:0] rec_mv_late;

  always_ff @(posedge clk) begin
    if (step == 4'd2) begin
      rec_mb_addr <= hdr_rdata[15:0];
      rec_slice_mb <= hdr_rdata[31:16];
      rec_kind <= hdr_rdata[34:32];
      rec_pic_start <= hdr_rdata[35];
      rec_qp <= hdr_rdata[41:36];
      // coded_block_pattern is ignored for P_Skip
      rec_cbp <= hdr_rdata[34:32] == 3'd6 ? 6'd0 : hdr_rdata[47:42];
      rec_i16_mode <= hdr_rdata[49:48];
      rec_chroma_mode <= hdr_rdata[51:50];
    end
    if (step == 4'd4) begin
      rec_word2 <= hdr_rdata;
    end
    if (step == 4'd5) begin
      rec_mv_late[0] <= {hdr_rdata[27:16], hdr_rdata[13:0]};
      rec_mv_late[1] <= {hdr_rdata[59:48], hdr_rdata[45:32]};
    end
  end

  // picture fields hold from a pic_start record to the next
  always_ff @(posedge clk) begin
    if (step == 4'd2 && hdr_rdata[35]) begin
      info_stream <= hdr_rdata[55:52];
      info_frame_num <= hdr_rdata[63:56];
    end
    if (step == 4'd3 && rec_pic_start) begin
      info_poc_lsb <= hdr_rdata[7:0];
      info_idr <= hdr_rdata[8];
      info_p_picture <= hdr_rdata[9];
      info_idr_pic_id <= hdr_rdata[23:16];
    end
  end

  logic             intra;
  logic             i_nxn;
  logic [15:0][3:0] modes;
  logic [3:0][25:0] mv;

  assign intra = rec_kind <= 3'd1;
  assign i_nxn = rec_kind == 3'd0;
  assign modes = rec_word2;
  assign mv[0] = {rec_word2[27:16], rec_word2[13:0]};
  assign mv[1] = {rec_word2[59:48], rec_word2[45:32]};
  assign mv[3:2] = rec_mv_late;

  // set registers of the chosen set
  logic [15:0][4:0] tc_luma;
  logic [3:0][4:0]  tc_cb;
  logic [3:0][4:0]  tc_cr;

  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      tc_luma <= set_tc_luma[set_sel];
      tc_cb <= set_tc_cb[set_sel];
      tc_cr <= set_tc_cr[set_sel];
    end
  end

  // picture width and column
  logic [7:0] last_column;
  logic [8:0] width;
  logic [7:0] column;

  always_ff @(posedge clk) begin
    width <= width_mbs;
    last_column <= 8'(width_mbs - 9'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 8'd0;
    end else if (commit) begin
      column <= column == last_column ? 8'd0 : column + 8'd1;
    end
  end

  // Context memory: write on commit, read above at step 1 and above-right at
  // step 2. The commit must come no later than the next start, so that the
  // write lands ahead of both reads (a picture one or two columns wide reads
  // the column just written). The write data comes straight from the
  // registers of the committed macroblock, which hold until step 1.
  logic [EDGE-1:0] bottom_edge;
  logic [EDGE-1:0] right_edge;
  logic [2:0]      coded_class;

  assign coded_class = rec_kind == 3'd6 && !info_skip ? 3'd2 : rec_kind;
  assign ctx_wdata = {{(192 - CLASS - 3){1'b0}}, coded_class, own_slice,
                      {(SLICE - EDGE){1'b0}}, bottom_edge};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= 8'd0;
    end else if (commit) begin
      ctx_ce <= 1'b1;
      ctx_we <= 1'b1;
      ctx_addr <= column;
    end else if (step == 4'd1 || step == 4'd2) begin
      ctx_ce <= 1'b1;
      ctx_we <= 1'b0;
      ctx_addr <= step == 4'd1 ? column : column + 8'd1;
    end else begin
      ctx_ce <= 1'b0;
      ctx_we <= 1'b0;
    end
  end

  logic [EDGE-1:0] above;
  logic [15:0]     above_slice;
  logic [EDGE-1:0] left;
  logic [15:0]     left_slice;
  logic            above_right_intra;
  logic [25:0]     above_right_mv;
  logic [15:0]     above_right_slice;
  logic            above_left_intra;
  logic [25:0]     above_left_mv;
  logic [15:0]     above_left_slice;

  always_ff @(posedge clk) begin
    if (step == 4'd3) begin
      above <= ctx_rdata[EDGE-1:0];
      above_slice <= ctx_rdata[SLICE +: 16];
    end
    if (step == 4'd4) begin
      above_right_intra <= ctx_rdata[56];
      above_right_mv <= ctx_rdata[82:57];
      above_right_slice <= ctx_rdata[SLICE +: 16];
    end
  end

  // the above word of this macroblock is the above-left word of the next;
  // a re-code reads the same column again and leaves it
  always_ff @(posedge clk) begin
    if (commit) begin
      above_left_intra <= above[56];
      above_left_mv <= above[108:83];
      above_left_slice <= above_slice;
      left <= right_edge;
      left_slice <= own_slice;
    end
  end

  // edges of this macroblock for the context
  logic [1:0][25:0] bottom_mv;
  logic [1:0][25:0] right_mv;
  logic [3:0][3:0]  bottom_modes;
  logic [3:0][3:0]  right_modes;

  always_comb begin
    case (rec_kind)
      3'd3: begin
        bottom_mv = {mv[1], mv[1]};
        right_mv = {mv[1], mv[0]};
      end
      3'd4: begin
        bottom_mv = {mv[1], mv[0]};
        right_mv = {mv[1], mv[1]};
      end
      3'd5: begin
        bottom_mv = {mv[3], mv[2]};
        right_mv = {mv[3], mv[1]};
      end
      3'd0, 3'd1: begin
        bottom_mv = '0;
        right_mv = '0;
      end
      default: begin
        bottom_mv = {mv[0], mv[0]};
        right_mv = {mv[0], mv[0]};
      end
    endcase
  end

  assign bottom_modes = i_nxn ? {modes[15], modes[14], modes[11], modes[10]} : {4{4'd2}};
  assign right_modes = i_nxn ? {modes[15], modes[13], modes[7], modes[5]} : {4{4'd2}};

  assign bottom_edge = {bottom_mv, intra, bottom_modes,
                        tc_cr[3], tc_cr[2], tc_cb[3], tc_cb[2],
                        tc_luma[15], tc_luma[14], tc_luma[11], tc_luma[10]};
  assign right_edge = {right_mv, intra, right_modes,
                       tc_cr[3], tc_cr[1], tc_cb[3], tc_cb[1],
                       tc_luma[15], tc_luma[13], tc_luma[7], tc_luma[5]};

  // availability of A, B, C and D from the stored slice starts: A and D
  // hold from step 4, B and C from step 5, stale from step 6
  logic [3:0] avail;
  logic       stale;

  vlc_header_avail u_avail (
    .clk               (clk),
    .step              (step),
    .mb_addr           (rec_mb_addr),
    .slice_actual      (slice_start),
    .slice_assumed     (rec_slice_mb),
    .intra             (intra),
    .column            (column),
    .last_column       (last_column),
    .width             (width),
    .left_slice        (left_slice),
    .above_left_slice  (above_left_slice),
    .above_slice       (above_slice),
    .above_right_slice (above_right_slice),
    .avail             (avail),
    .stale             (stale)
  );

  // nC of every block
  vlc_header_nc u_nc (
    .clk         (clk),
    .load        (step == 4'd5),
    .tc_luma     (tc_luma),
    .tc_cb       (tc_cb[2:0]),
    .tc_cr       (tc_cr[2:0]),
    .avail_left  (avail[3]),
    .avail_above (avail[2]),
    .left_luma   (left[19:0]),
    .left_cb     (left[29:20]),
    .left_cr     (left[39:30]),
    .above_luma  (above[19:0]),
    .above_cb    (above[29:20]),
    .above_cr    (above[39:30]),
    .nblocks     (set_nblocks[set_sel]),
    .loc         (set_loc[set_sel]),
    .nc          (info_nc)
  );

  // intra 4x4 prediction modes
  logic [1:0][31:0] mode_bits;
  logic [1:0][5:0]  mode_length;

  vlc_header_intra u_intra (
    .clk          (clk),
    .modes        (modes),
    .avail_left   (avail[3]),
    .avail_above  (avail[2]),
    .left_modes   (left[55:40]),
    .above_modes  (above[55:40]),
    .group_bits   (mode_bits),
    .group_length (mode_length)
  );

  // motion vector prediction
  logic [3:0]       mvd_valid;
  logic [3:0][15:0] mvd_x;
  logic [3:0][15:0] mvd_y;
  logic             skip_match;

  vlc_header_mvpred u_mvpred (
    .clk               (clk),
    .rst               (rst),
    .step              (step),
    .kind              (rec_kind),
    .avail             (avail),
    .left_intra        (left[56]),
    .left_mv           (left[108:57]),
    .above_intra       (above[56]),
    .above_mv          (above[108:57]),
    .above_right_intra (above_right_intra),
    .above_right_mv    (above_right_mv),
    .above_left_intra  (above_left_intra),
    .above_left_mv     (above_left_mv),
    .mv                (mv),
    .mvd_valid         (mvd_valid),
    .mvd_x             (mvd_x),
    .mvd_y             (mvd_y),
    .skip_match        (skip_match)
  );

  // QP of the previous coded macroblock in the slice
  logic [5:0] qp_previous;
  logic       sends_delta;

  assign sends_delta = rec_kind == 3'd1 || rec_cbp != 6'd0;

  always_ff @(posedge clk) begin
    if (commit && (first || sends_delta)) begin
      qp_previous <= rec_qp;
    end
  end

  // macroblock information
  assign info_stale = stale;
  assign info_intra = intra;
  assign info_qp = rec_qp;
  assign info_mb_addr = rec_mb_addr;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= (step == 4'd5 && rec_kind != 3'd6) || (step == 4'd8 && rec_kind == 3'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd5) begin
      info_skip <= 1'b0;
    end else if (step == 4'd8 && rec_kind == 3'd6) begin
      info_skip <= skip_match;
    end
  end

  // header syntax
  logic             element_valid;
  logic [1:0][31:0] element_value;
  logic [1:0]       element_ue;
  logic [1:0][5:0]  element_length;
  logic             element_last;
  logic             accept;

  vlc_header_syntax u_syntax (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .step           (step),
    .kind           (rec_kind),
    .p_picture      (info_p_picture),
    .i16_mode       (rec_i16_mode),
    .chroma_mode    (rec_chroma_mode),
    .cbp            (rec_cbp),
    .qp             (rec_qp),
    .qp_predicted   (first ? rec_qp : qp_previous),
    .sends_delta    (sends_delta),
    .stale          (stale),
    .skip_match     (skip_match),
    .mode_bits      (mode_bits),
    .mode_length    (mode_length),
    .mvd_valid      (mvd_valid),
    .mvd_x          (mvd_x),
    .mvd_y          (mvd_y),
    .accept         (accept),
    .element_valid  (element_valid),
    .element_value  (element_value),
    .element_ue     (element_ue),
    .element_length (element_length),
    .element_last   (element_last)
  );

  vlc_header_bitpack u_bitpack (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .element_valid  (element_valid),
    .element_value  (element_value),
    .element_ue     (element_ue),
    .element_length (element_length),
    .element_last   (element_last),
    .accept         (accept),
    .hc_valid       (hc_valid),
    .hc_ready       (hc_ready),
    .hc_data        (hc_data),
    .hc_bits        (hc_bits),
    .hc_last        (hc_last)
  );

endmodule
