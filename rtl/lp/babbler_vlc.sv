module babbler_vlc #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sys_clk,
  input  logic         sys_rst_n,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic         q_header,
  input  logic [255:0] q_data,
  output logic         q_redo_valid,
  input  logic         q_redo_ready,
  output logic         q_redo_replay,
  output logic [3:0]   q_redo_stream,
  output logic [15:0]  q_redo_slice_mb,
  output logic [15:0]  q_redo_mb,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tdest,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched after synthesis
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic rst;
  logic sys_rst;

  vlc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  vlc_reset_sync u_sys_rst_sync (
    .clk       (sys_clk),
    .rst_n     (sys_rst_n),
    .test_mode (test_mode),
    .rst       (sys_rst)
  );

  // ingress
  logic [LANES-1:0]         bank_we;
  logic [LANES-1:0]         bank_wset;
  logic [LANES-1:0][5:0]    bank_waddr;
  logic [LANES-1:0][255:0]  bank_wdata;
  logic                     hdr_we;
  logic                     hdr_wset;
  logic [1:0]               hdr_waddr;
  logic [63:0]              hdr_wdata;
  logic [1:0]               set_full;
  logic [1:0][15:0]         set_mb_addr;
  logic [1:0]               set_pic_start;
  logic [1:0][4:0]          set_nblocks;
  logic [1:0][26:0][1:0]    set_kind;
  logic [1:0][26:0][4:0]    set_loc;
  logic [1:0][15:0][4:0]    set_tc_luma;
  logic [1:0][3:0][4:0]     set_tc_cb;
  logic [1:0][3:0][4:0]     set_tc_cr;
  logic                     free_valid;
  logic                     free_set;
  logic                     redo_valid;
  logic                     redo_set;
  logic [15:0]              redo_mb;
  logic [15:0]              redo_slice_mb;
  logic                     redo_posted;
  logic                     format_err;

  vlc_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk),
    .rst           (rst),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_header      (q_header),
    .q_data        (q_data),
    .bank_we       (bank_we),
    .bank_wset     (bank_wset),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .hdr_we        (hdr_we),
    .hdr_wset      (hdr_wset),
    .hdr_waddr     (hdr_waddr),
    .hdr_wdata     (hdr_wdata),
    .set_full      (set_full),
    .set_mb_addr   (set_mb_addr),
    .set_pic_start (set_pic_start),
    .set_nblocks   (set_nblocks),
    .set_kind      (set_kind),
    .set_loc       (set_loc),
    .set_tc_luma   (set_tc_luma),
    .set_tc_cb     (set_tc_cb),
    .set_tc_cr     (set_tc_cr),
    .free_valid    (free_valid),
    .free_set      (free_set),
    .redo_valid    (redo_valid),
    .redo_set      (redo_set),
    .redo_mb       (redo_mb),
    .redo_slice_mb (redo_slice_mb),
    .redo_posted   (redo_posted),
    .format_err    (format_err)
  );

  // configuration and events
  logic        load_req;
  logic        load_done;
  logic [11:0] mtu;
  logic [8:0]  width_mbs;
  logic [8:0]  height_mbs;
  logic        ev_commit;
  logic        ev_slice;
  logic        ev_redo;
  logic        ev_oversize;
  logic        ev_level_err;
  logic        ev_format_err;
  logic        snap_valid;
  logic [11:0] snap_mtu;
  logic [8:0]  snap_width;
  logic [8:0]  snap_height;
  logic        snap_loading;
  logic        count_valid;
  logic [5:0]  count_commit;
  logic [5:0]  count_slice;
  logic [5:0]  count_redo;
  logic [5:0]  count_oversize;
  logic        count_level_err;
  logic        count_format_err;

  vlc_cdc u_cdc (
    .clk              (clk),
    .rst              (rst),
    .sys_clk          (sys_clk),
    .sys_rst          (sys_rst),
    .load_req         (load_req),
    .load_done        (load_done),
    .mtu              (mtu),
    .width_mbs        (width_mbs),
    .height_mbs       (height_mbs),
    .ev_commit        (ev_commit),
    .ev_slice         (ev_slice),
    .ev_redo          (ev_redo),
    .ev_oversize      (ev_oversize),
    .ev_level_err     (ev_level_err),
    .ev_format_err    (ev_format_err),
    .snap_valid       (snap_valid),
    .snap_mtu         (snap_mtu),
    .snap_width       (snap_width),
    .snap_height      (snap_height),
    .snap_loading     (snap_loading),
    .count_valid      (count_valid),
    .count_commit     (count_commit),
    .count_slice      (count_slice),
    .count_redo       (count_redo),
    .count_oversize   (count_oversize),
    .count_level_err  (count_level_err),
    .count_format_err (count_format_err)
  );

  vlc_regs u_regs (
    .sys_clk          (sys_clk),
    .sys_rst          (sys_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .snap_valid       (snap_valid),
    .snap_mtu         (snap_mtu),
    .snap_width       (snap_width),
    .snap_height      (snap_height),
    .snap_loading     (snap_loading),
    .count_valid      (count_valid),
    .count_commit     (count_commit),
    .count_slice      (count_slice),
    .count_redo       (count_redo),
    .count_oversize   (count_oversize),
    .count_level_err  (count_level_err),
    .count_format_err (count_format_err)
  );

  // macroblock control
  logic                     start;
  logic                     start_set;
  logic                     start_first;
  logic [15:0]              start_slice_mb;
  logic                     header_commit;
  logic                     header_flush;
  logic                     info_valid;
  logic                     info_stale;
  logic                     info_skip;
  logic                     info_intra;
  logic [26:0][4:0]         info_nc;
  logic [5:0]               info_qp;
  logic [3:0]               info_stream;
  logic [7:0]               info_frame_num;
  logic [7:0]               info_poc_lsb;
  logic                     info_idr;
  logic                     info_p_picture;
  logic [7:0]               info_idr_pic_id;
  logic [LANES-1:0]         cmd_valid;
  logic [LANES-1:0]         cmd_ready;
  logic [LANES-1:0]         cmd_set;
  logic [LANES-1:0][2:0]    cmd_word;
  logic [LANES-1:0][1:0]    cmd_kind;
  logic [LANES-1:0][4:0]    cmd_nc;
  logic                     lane_flush;
  logic [LANES-1:0]         lane_level_err;
  logic                     sh_start;
  logic [15:0]              sh_first_mb;
  logic [5:0]               sh_slice_qp;
  logic                     mb_valid;
  logic                     mb_ready;
  logic                     mb_first;
  logic                     mb_skip;
  logic                     mb_p;
  logic [4:0]               mb_nblocks;
  logic                     mb_last_in_pic;
  logic [3:0]               mb_stream;
  logic                     mb_idr;
  logic                     dec_valid;
  logic                     dec_commit;
  logic                     dec_oversize;
  logic                     slice_closed;

  vlc_mb_control #(
    .LANES (LANES)
  ) u_mb_control (
    .clk             (clk),
    .rst             (rst),
    .set_full        (set_full),
    .set_mb_addr     (set_mb_addr),
    .set_pic_start   (set_pic_start),
    .set_nblocks     (set_nblocks),
    .set_kind        (set_kind),
    .free_valid      (free_valid),
    .free_set        (free_set),
    .redo_valid      (redo_valid),
    .redo_set        (redo_set),
    .redo_mb         (redo_mb),
    .redo_slice_mb   (redo_slice_mb),
    .load_req        (load_req),
    .load_done       (load_done),
    .width_mbs       (width_mbs),
    .height_mbs      (height_mbs),
    .start           (start),
    .start_set       (start_set),
    .start_first     (start_first),
    .start_slice_mb  (start_slice_mb),
    .header_commit   (header_commit),
    .header_flush    (header_flush),
    .info_valid      (info_valid),
    .info_stale      (info_stale),
    .info_skip       (info_skip),
    .info_intra      (info_intra),
    .info_nc         (info_nc),
    .info_qp         (info_qp),
    .info_stream     (info_stream),
    .info_idr        (info_idr),
    .info_p_picture  (info_p_picture),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_set         (cmd_set),
    .cmd_word        (cmd_word),
    .cmd_kind        (cmd_kind),
    .cmd_nc          (cmd_nc),
    .lane_flush      (lane_flush),
    .lane_level_err  (lane_level_err),
    .sh_start        (sh_start),
    .sh_first_mb     (sh_first_mb),
    .sh_slice_qp     (sh_slice_qp),
    .mb_valid        (mb_valid),
    .mb_ready        (mb_ready),
    .mb_first        (mb_first),
    .mb_skip         (mb_skip),
    .mb_p            (mb_p),
    .mb_nblocks      (mb_nblocks),
    .mb_last_in_pic  (mb_last_in_pic),
    .mb_stream       (mb_stream),
    .mb_idr          (mb_idr),
    .dec_valid       (dec_valid),
    .dec_commit      (dec_commit),
    .dec_oversize    (dec_oversize),
    .slice_closed    (slice_closed),
    .q_redo_valid    (q_redo_valid),
    .q_redo_ready    (q_redo_ready),
    .q_redo_replay   (q_redo_replay),
    .q_redo_stream   (q_redo_stream),
    .q_redo_slice_mb (q_redo_slice_mb),
    .q_redo_mb       (q_redo_mb),
    .redo_posted     (redo_posted),
    .format_err      (format_err),
    .ev_commit       (ev_commit),
    .ev_slice        (ev_slice),
    .ev_redo         (ev_redo),
    .ev_oversize     (ev_oversize),
    .ev_level_err    (ev_level_err),
    .ev_format_err   (ev_format_err)
  );

  // header unit and its memories
  logic [1:0]       hdr_ce;
  logic [1:0]       hdr_addr;
  logic [63:0]      hdr_rdata;
  logic [1:0][63:0] hdr_mem_rdata;
  logic             hdr_read_set;
  logic             ctx_ce;
  logic             ctx_we;
  logic [7:0]       ctx_addr;
  logic [191:0]     ctx_wdata;
  logic [191:0]     ctx_rdata;
  logic             hc_valid;
  logic             hc_ready;
  logic [63:0]      hc_data;
  logic [6:0]       hc_bits;
  logic             hc_last;

  vlc_header u_header (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .height_mbs      (height_mbs),
    .width_mbs       (width_mbs),
    .start           (start),
    .start_set       (start_set),
    .start_first     (start_first),
    .start_slice_mb  (start_slice_mb),
    .hdr_ce          (hdr_ce),
    .hdr_addr        (hdr_addr),
    .hdr_rdata       (hdr_rdata),
    .set_nblocks     (set_nblocks),
    .set_loc         (set_loc),
    .set_tc_luma     (set_tc_luma),
    .set_tc_cb       (set_tc_cb),
    .set_tc_cr       (set_tc_cr),
    .ctx_ce          (ctx_ce),
    .ctx_we          (ctx_we),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_rdata       (ctx_rdata),
    .info_valid      (info_valid),
    .info_stale      (info_stale),
    .info_skip       (info_skip),
    .info_intra      (info_intra),
    .info_nc         (info_nc),
    .info_qp         (info_qp),
    .info_stream     (info_stream),
    .info_frame_num  (info_frame_num),
    .info_poc_lsb    (info_poc_lsb),
    .info_idr        (info_idr),
    .info_p_picture  (info_p_picture),
    .info_idr_pic_id (info_idr_pic_id),
    // verilator lint_off PINCONNECTEMPTY
    // macroblock control takes the address from the set registers
    .info_mb_addr    (),
    // verilator lint_on PINCONNECTEMPTY
    .hc_valid        (hc_valid),
    .hc_ready        (hc_ready),
    .hc_data         (hc_data),
    .hc_bits         (hc_bits),
    .hc_last         (hc_last),
    .commit          (header_commit),
    .flush           (header_flush)
  );

  for (genvar s = 0; s < 2; s++) begin : g_hdr
    logic write_here;

    assign write_here = hdr_we && hdr_wset == s;

    vlc_sram_128x64 u_hdr_mem (
      .clk   (clk),
      .test_en (scan_en),
      .ce    (write_here || hdr_ce[s]),
      .we    (write_here),
      .addr  ({5'd0, write_here ? hdr_waddr : hdr_addr}),
      .wdata (hdr_wdata),
      .rdata (hdr_mem_rdata[s])
    );
  end

  always_ff @(posedge clk) begin
    if (hdr_ce != 2'd0) begin
      hdr_read_set <= hdr_ce[1];
    end
  end

  assign hdr_rdata = hdr_mem_rdata[hdr_read_set];

  for (genvar i = 0; i < 3; i++) begin : g_ctx
    vlc_sram_256x64 u_ctx_mem (
      .clk   (clk),
      .test_en (scan_en),
      .ce    (ctx_ce),
      .we    (ctx_we),
      .addr  (ctx_addr),
      .wdata (ctx_wdata[64*i +: 64]),
      .rdata (ctx_rdata[64*i +: 64])
    );
  end

  // lanes and coefficient banks
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0][6:0]  lane_bits;
  logic [LANES-1:0]       lane_last;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]        read_ce;
    logic [5:0]        read_addr;
    logic [1:0][255:0] read_data;

    vlc_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_en     (scan_en),
      .flush       (lane_flush),
      .cmd_valid   (cmd_valid[l]),
      .cmd_ready   (cmd_ready[l]),
      .cmd_set     (cmd_set[l]),
      .cmd_word    (cmd_word[l]),
      .cmd_kind    (cmd_kind[l]),
      .cmd_nc      (cmd_nc[l]),
      .bank_ce     (read_ce),
      .bank_addr   (read_addr),
      .bank_rdata0 (read_data[0]),
      .bank_rdata1 (read_data[1]),
      .ch_valid    (lane_valid[l]),
      .ch_ready    (lane_ready[l]),
      .ch_data     (lane_data[l]),
      .ch_bits     (lane_bits[l]),
      .ch_last     (lane_last[l]),
      .level_err   (lane_level_err[l])
    );

    // the set being filled is never the set being read, so a write takes the port outright
    for (genvar s = 0; s < 2; s++) begin : g_set
      logic write_here;

      assign write_here = bank_we[l] && bank_wset[l] == s;

      vlc_sram_64x256 u_bank (
        .clk   (clk),
        .test_en (scan_en),
        .ce    (write_here || read_ce[s]),
        .we    (write_here),
        .addr  (write_here ? bank_waddr[l] : read_addr),
        .wdata (bank_wdata[l]),
        .rdata (read_data[s])
      );
    end
  end

  // slice header
  logic        sh_valid;
  logic        sh_ready;
  logic [63:0] sh_data;
  logic [6:0]  sh_bits;
  logic        sh_last;

  vlc_slice_header u_slice_header (
    .clk        (clk),
    .rst        (rst),
    .sh_start   (sh_start),
    .first_mb   (sh_first_mb),
    .p_slice    (info_p_picture),
    .idr        (info_idr),
    .frame_num  (info_frame_num),
    .poc_lsb    (info_poc_lsb),
    .idr_pic_id (info_idr_pic_id),
    .slice_qp   (sh_slice_qp),
    .sh_valid   (sh_valid),
    .sh_ready   (sh_ready),
    .sh_data    (sh_data),
    .sh_bits    (sh_bits),
    .sh_last    (sh_last)
  );

  // packer and slice buffer
  logic [3:0]       sb_ce;
  logic [3:0]       sb_we;
  logic [3:0][7:0]  sb_addr;
  logic [3:0][63:0] sb_wdata;
  logic [3:0][63:0] sb_rdata;
  logic             rd_valid;
  logic             rd_ready;
  logic [9:0]       rd_word;
  logic [63:0]      rd_data;
  logic             rd_data_valid;
  logic             nal_valid;
  logic             nal_ready;
  logic [9:0]       nal_start;
  logic [11:0]      nal_bytes;
  logic [3:0]       nal_stream;
  logic             nal_idr;
  logic [9:0]       nal_free;

  vlc_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk            (clk),
    .rst            (rst),
    .mb_valid       (mb_valid),
    .mb_ready       (mb_ready),
    .mb_first       (mb_first),
    .mb_skip        (mb_skip),
    .mb_p           (mb_p),
    .mb_nblocks     (mb_nblocks),
    .mb_last_in_pic (mb_last_in_pic),
    .mb_stream      (mb_stream),
    .mb_idr         (mb_idr),
    .flush          (lane_flush),
    .sh_valid       (sh_valid),
    .sh_ready       (sh_ready),
    .sh_data        (sh_data),
    .sh_bits        (sh_bits),
    .sh_last        (sh_last),
    .hc_valid       (hc_valid),
    .hc_ready       (hc_ready),
    .hc_data        (hc_data),
    .hc_bits        (hc_bits),
    .hc_last        (hc_last),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_bits      (lane_bits),
    .lane_last      (lane_last),
    .mtu            (mtu),
    .dec_valid      (dec_valid),
    .dec_commit     (dec_commit),
    .dec_oversize   (dec_oversize),
    .sb_ce          (sb_ce),
    .sb_we          (sb_we),
    .sb_addr        (sb_addr),
    .sb_wdata       (sb_wdata),
    .sb_rdata       (sb_rdata),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_word        (rd_word),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .nal_valid      (nal_valid),
    .nal_ready      (nal_ready),
    .nal_start      (nal_start),
    .nal_bytes      (nal_bytes),
    .nal_stream     (nal_stream),
    .nal_idr        (nal_idr),
    .nal_free       (nal_free),
    .ev_slice       (slice_closed),
    // verilator lint_off PINCONNECTEMPTY
    // commits are counted from the decision in macroblock control
    .ev_commit      ()
    // verilator lint_on PINCONNECTEMPTY
  );

  for (genvar m = 0; m < 4; m++) begin : g_sb
    vlc_sram_256x64 u_sb_mem (
      .clk   (clk),
      .test_en (scan_en),
      .ce    (sb_ce[m]),
      .we    (sb_we[m]),
      .addr  (sb_addr[m]),
      .wdata (sb_wdata[m]),
      .rdata (sb_rdata[m])
    );
  end

  // NAL writer
  logic stream_valid;

  vlc_nal_writer u_nal_writer (
    .clk           (clk),
    .rst           (rst),
    .nal_valid     (nal_valid),
    .nal_ready     (nal_ready),
    .nal_start     (nal_start),
    .nal_bytes     (nal_bytes),
    .nal_stream    (nal_stream),
    .nal_idr       (nal_idr),
    .nal_free      (nal_free),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .m_axis_tvalid (stream_valid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest)
  );

  assign m_axis_tvalid = stream_valid & ~rst;

endmodule
