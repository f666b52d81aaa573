`timescale 1ns/1ps

module babbler_vlc_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_MTU = 16'h0004;
  localparam logic [15:0] ADDR_PIC_SIZE = 16'h0008;
  localparam logic [15:0] ADDR_APPLY = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_SLICE_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_MB_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_REDO_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_OVERSIZE_COUNT = 16'h0020;

  localparam logic [31:0] ID_VALUE = 32'h4256_4C43;
  localparam logic [31:0] MTU_RESET = 32'd1400;
  localparam logic [31:0] PIC_SIZE_RESET = 32'h0044_0078;
  localparam int HISTORY = 64;
  localparam int TRAIN = 24;
  localparam int SWEEP_GROUPS = 3;
  localparam int SWEEP_WRITES = 4;

  // ports
  logic clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sys_rst_n = 1'b0;

  logic q_valid = 1'b0;
  wire q_ready;
  logic q_header = 1'b0;
  logic [255:0] q_data = '0;
  wire q_redo_valid;
  logic q_redo_ready = 1'b0;
  wire q_redo_replay;
  wire [3:0] q_redo_stream;
  wire [15:0] q_redo_slice_mb;
  wire [15:0] q_redo_mb;

  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [3:0] m_axis_tdest;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  babbler_vlc dut (
    .clk(clk),
    .rst_n(rst_n),
    .sys_clk(sys_clk),
    .sys_rst_n(sys_rst_n),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_header(q_header),
    .q_data(q_data),
    .q_redo_valid(q_redo_valid),
    .q_redo_ready(q_redo_ready),
    .q_redo_replay(q_redo_replay),
    .q_redo_stream(q_redo_stream),
    .q_redo_slice_mb(q_redo_slice_mb),
    .q_redo_mb(q_redo_mb),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string case_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 1.021;
  int repeat_count = 1;
  int redo_stall_pct = 20;
  bit finished = 1'b0;
  bit case_loaded = 1'b0;

  // case settings
  int width = 0;
  int height = 0;
  int mtu = 0;
  int pictures = 0;
  int mbs = 0;
  int redo_latency = 0;
  int in_gap_pct = 0;
  int out_stall_pct = 0;
  int seed = 1;
  int slices = -1;
  int closes = -1;
  int rerequests = -1;
  int oversize = -1;
  int level_err = -1;
  int barrier_min = -1;
  int late_min = -1;
  int mtu_register = 0;

  // per picture: size, MTU, APPLY during the load of the picture before, q_redo_ready held
  int pic_width[];
  int pic_height[];
  int pic_mtu[];
  bit pic_apply[];
  int pic_hold[];
  int given_setting[string];

  // quantizer beats, grouped into versions
  logic [255:0] beat_data[$];
  bit beat_header[$];
  int version_first[$];
  int version_count[$];
  int version_of[longint];
  int first_version_of[longint];
  int picture_stream[$];

  // expected AXI4-Stream beats
  int nal_picture[$];
  logic [3:0] nal_dest[$];
  bit nal_last[$];
  logic [7:0] nal_keep[$];
  logic [63:0] nal_data[$];
  int nal_unit_bytes[$];
  bit nal_unit_single[$];
  int nal_first[$];
  int nal_count[$];
  int nal_units[$];

  // expected notices and re-requests
  bit redo_replay[$];
  logic [3:0] redo_stream[$];
  int redo_slice[$];
  int redo_mb[$];
  int redo_first[$];
  int redo_count[$];
  int redo_rerequests[$];

  // pictures in sending order
  int schedule[$];

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // sys_clk is 5 ns with a slow drift against clk
  initial begin
    #1.377;
    forever begin
      sys_clk = 1'b1;
      #2.501;
      sys_clk = 1'b0;
      #2.501;
    end
  end

  longint cycle = 0;

  // random streams
  int unsigned gap_state = 32'h1;
  int unsigned stall_state = 32'h2;
  int unsigned redo_state = 32'h3;

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned seeded(int unsigned value, int unsigned salt);
    int unsigned state = (value * 32'h9E37_79B9) ^ salt;
    if (state == 0) state = salt | 1;
    repeat (4) state = xorshift(state);
    return state;
  endfunction

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, case %s, cycle %0d)", message, test_name, case_name, cycle);
      $fatal(1, "%s", message);
    end
  endtask

  function automatic int popcount8(logic [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  // availability pattern of A, B, C and D: bit 3 A, bit 2 B, bit 1 C, bit 0 D
  function automatic logic [7:0] pattern_of(int picture, int mb, int slice_start);
    int w = pic_width[picture];
    int column = mb % w;
    int row = mb / w;
    logic [7:0] pattern = '0;
    pattern[3] = column > 0 && mb - 1 >= slice_start;
    pattern[2] = row > 0 && mb - w >= slice_start;
    pattern[1] = row > 0 && column < w - 1 && mb - w + 1 >= slice_start;
    pattern[0] = row > 0 && column > 0 && mb - w - 1 >= slice_start;
    return pattern;
  endfunction

  function automatic int mbs_of(int picture);
    return pic_width[picture] * pic_height[picture];
  endfunction

  function automatic logic [31:0] pic_size_of(int picture);
    return {7'd0, 9'(pic_height[picture]), 7'd0, 9'(pic_width[picture])};
  endfunction

  function automatic longint version_key(int picture, int mb, logic [7:0] pattern);
    return {24'd0, picture[15:0], mb[15:0], pattern};
  endfunction

  function automatic longint macroblock_key(int picture, int mb);
    return {32'd0, picture[15:0], mb[15:0]};
  endfunction

  // case files
  function automatic string case_file(string name);
    return $sformatf("%s/%s/%s", cases_dir, case_name, name);
  endfunction

  task automatic read_config();
    int fd;
    string key;
    int value;
    fd = $fopen(case_file("config.txt"), "r");
    if (fd == 0) fail($sformatf("cannot open %s", case_file("config.txt")));
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      case (key)
        "width": width = value;
        "height": height = value;
        "mtu": mtu = value;
        "pictures": pictures = value;
        "mbs": mbs = value;
        "redo_latency": redo_latency = value;
        "in_gap_pct": in_gap_pct = value;
        "out_stall_pct": out_stall_pct = value;
        "seed": seed = value;
        "slices": slices = value;
        "closes": closes = value;
        "rerequests": rerequests = value;
        "oversize": oversize = value;
        "level_err": level_err = value;
        "redo_stall_pct": redo_stall_pct = value;
        "barrier_waits": barrier_min = value;
        "late_rerequests": late_min = value;
        default: begin
          // per picture: width.P, height.P, mtu.P, apply.P, hold.P
          if (key.len() > 2 && setting_name(key) != "") given_setting[key] = value;
          else $display("note: config key %s ignored", key);
        end
      endcase
    end
    $fclose(fd);
    if (width < 1 || width > 256 || height < 1 || height > 256 || pictures < 1)
      fail("config.txt lacks a valid width, height or pictures");
    pic_width = new[pictures];
    pic_height = new[pictures];
    pic_mtu = new[pictures];
    pic_apply = new[pictures];
    pic_hold = new[pictures];
    for (int p = 0; p < pictures; p++) begin
      pic_width[p] = setting(p, "width", width);
      pic_height[p] = setting(p, "height", height);
      pic_mtu[p] = setting(p, "mtu", mtu);
      pic_apply[p] = setting(p, "apply", 0) != 0;
      pic_hold[p] = setting(p, "hold", 0);
      if (pic_width[p] < 1 || pic_width[p] > 256 || pic_height[p] < 1 || pic_height[p] > 256)
        fail($sformatf("config.txt size of picture %0d outside 1 to 256", p));
      if (pic_mtu[p] < 512 || pic_mtu[p] > 3500) fail($sformatf("config.txt mtu of picture %0d outside 512 to 3500", p));
    end
    foreach (given_setting[key])
      if (setting_picture(key) >= pictures) fail($sformatf("config.txt key %s beyond the pictures", key));
  endtask

  function automatic int setting_dot(string key);
    for (int i = key.len() - 2; i > 0; i--)
      if (key[i] == "." ) return i;
    return -1;
  endfunction

  function automatic string setting_name(string key);
    int dot = setting_dot(key);
    string name;
    if (dot < 0) return "";
    name = key.substr(0, dot - 1);
    if (name != "width" && name != "height" && name != "mtu" && name != "apply" && name != "hold") return "";
    return name;
  endfunction

  function automatic int setting_picture(string key);
    return key.substr(setting_dot(key) + 1, key.len() - 1).atoi();
  endfunction

  function automatic int setting(int picture, string name, int fallback);
    string key = $sformatf("%s.%0d", name, picture);
    return given_setting.exists(key) ? given_setting[key] : fallback;
  endfunction

  task automatic read_beats();
    int fd;
    int count;
    logic [15:0] picture;
    logic [15:0] mb;
    logic [7:0] pattern;
    logic header;
    logic [255:0] data;
    int current;
    longint key;
    fd = $fopen(case_file("beats.hex"), "r");
    if (fd == 0) fail($sformatf("cannot open %s", case_file("beats.hex")));
    current = -1;
    repeat (pictures) picture_stream.push_back(-1);
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h", picture, mb, pattern, header, data);
      if (count != 5) break;
      if (header) begin
        key = version_key(picture, mb, pattern);
        if (version_of.exists(key)) fail($sformatf("beats.hex repeats version %h %h %h", picture, mb, pattern));
        if (data[15:0] != mb) fail($sformatf("beats.hex record of %h %h holds mb_addr %h", picture, mb, data[15:0]));
        if (picture >= pictures) fail($sformatf("beats.hex picture %h beyond the case", picture));
        if (data[35]) picture_stream[picture] = int'(data[55:52]);
        version_of[key] = version_first.size();
        if (!first_version_of.exists(macroblock_key(picture, mb))) first_version_of[macroblock_key(picture, mb)] = version_first.size();
        version_first.push_back(beat_data.size());
        version_count.push_back(0);
        current = version_first.size() - 1;
      end else if (current < 0) begin
        fail("beats.hex starts with a block line");
      end
      beat_data.push_back(data);
      beat_header.push_back(header);
      version_count[current]++;
    end
    $fclose(fd);
  endtask

  task automatic read_nal();
    int fd;
    int count;
    logic [15:0] picture;
    logic [3:0] dest;
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
    int unit_start;
    int bytes;
    fd = $fopen(case_file("nal.hex"), "r");
    if (fd == 0) fail($sformatf("cannot open %s", case_file("nal.hex")));
    repeat (pictures) begin
      nal_first.push_back(-1);
      nal_count.push_back(0);
      nal_units.push_back(0);
    end
    unit_start = 0;
    bytes = 0;
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h", picture, dest, last, keep, data);
      if (count != 5) break;
      if (picture >= pictures) fail($sformatf("nal.hex picture %h beyond the case", picture));
      if (nal_picture.size() > 0 && picture < nal_picture[$]) fail("nal.hex pictures out of order");
      if (nal_first[picture] < 0) nal_first[picture] = nal_picture.size();
      nal_count[picture]++;
      nal_picture.push_back(picture);
      nal_dest.push_back(dest);
      nal_last.push_back(last);
      nal_keep.push_back(keep);
      nal_data.push_back(data);
      nal_unit_bytes.push_back(0);
      nal_unit_single.push_back(1'b0);
      bytes += popcount8(keep);
      if (last) begin
        for (int i = unit_start; i < nal_picture.size(); i++) nal_unit_bytes[i] = bytes;
        nal_units[picture]++;
        unit_start = nal_picture.size();
        bytes = 0;
      end
    end
    $fclose(fd);
    if (unit_start != nal_picture.size()) fail("nal.hex ends inside a NAL unit");
    for (int p = 0; p < pictures; p++)
      if (nal_units[p] == 0) fail($sformatf("nal.hex has no NAL unit of picture %0d", p));
  endtask

  task automatic read_redo();
    int fd;
    int count;
    logic replay;
    logic [3:0] stream;
    logic [15:0] slice;
    logic [15:0] mb;
    int lines;
    int left;
    fd = $fopen(case_file("redo.hex"), "r");
    if (fd == 0) fail($sformatf("cannot open %s", case_file("redo.hex")));
    forever begin
      count = $fscanf(fd, "%h %h %h %h", replay, stream, slice, mb);
      if (count != 4) break;
      redo_replay.push_back(replay);
      redo_stream.push_back(stream);
      redo_slice.push_back(slice);
      redo_mb.push_back(mb);
    end
    $fclose(fd);

    // every NAL unit but the first of a picture begins with one notice or re-request
    lines = 0;
    for (int p = 0; p < pictures; p++) begin
      redo_first.push_back(lines);
      redo_count.push_back(nal_units[p] - 1);
      redo_rerequests.push_back(0);
      lines += nal_units[p] - 1;
    end
    if (lines != redo_replay.size())
      fail($sformatf("redo.hex has %0d lines, nal.hex implies %0d", redo_replay.size(), lines));
    for (int p = 0; p < pictures; p++) begin
      left = -1;
      for (int e = redo_first[p]; e < redo_first[p] + redo_count[p]; e++) begin
        if (redo_slice[e] != redo_mb[e] || redo_slice[e] <= left || redo_slice[e] >= mbs_of(p))
          fail($sformatf("redo.hex line %0d does not start a slice of picture %0d", e + 1, p));
        left = redo_slice[e];
        if (redo_replay[e]) redo_rerequests[p]++;
      end
    end

    // a NAL unit may pass the MTU only when its slice holds one macroblock
    for (int p = 0; p < pictures; p++) begin
      int unit = 0;
      int first = 0;
      int next;
      for (int l = nal_first[p]; l < nal_first[p] + nal_count[p]; l++) begin
        next = unit + 1 < nal_units[p] ? redo_slice[redo_first[p] + unit] : mbs_of(p);
        nal_unit_single[l] = next - first == 1;
        if (nal_last[l]) begin
          unit++;
          first = next;
        end
      end
    end
  endtask

  task automatic check_case();
    int total_slices = 0;
    int total_rerequests = 0;
    int total_mbs = 0;
    longint key;
    for (int p = 0; p < pictures; p++) begin
      total_slices += nal_units[p];
      total_rerequests += redo_rerequests[p];
      total_mbs += mbs_of(p);
      if (picture_stream[p] < 0) fail($sformatf("beats.hex has no pic_start record of picture %0d", p));
      for (int mb = 0; mb < mbs_of(p); mb++) begin
        key = version_key(p, mb, 8'h10);
        if (!version_of.exists(key) && !version_of.exists(version_key(p, mb, pattern_of(p, mb, 0))))
          fail($sformatf("beats.hex has no version of picture %0d macroblock %0d for slice start 0", p, mb));
      end
    end
    if (mbs >= 0 && mbs != total_mbs)
      fail($sformatf("config.txt mbs %0d, pictures and sizes give %0d", mbs, total_mbs));
    if (slices >= 0 && slices != total_slices)
      fail($sformatf("config.txt slices %0d, nal.hex holds %0d", slices, total_slices));
    if (closes >= 0 && closes != redo_replay.size())
      fail($sformatf("config.txt closes %0d, redo.hex holds %0d", closes, redo_replay.size()));
    if (rerequests >= 0 && rerequests != total_rerequests)
      fail($sformatf("config.txt rerequests %0d, redo.hex holds %0d", rerequests, total_rerequests));
    if (mtu < 512 || mtu > 3500) fail($sformatf("config.txt mtu %0d outside 512 to 3500", mtu));
  endtask

  // core reset monitor
  bit core_live = 1'b0;
  bit core_hold = 1'b0;
  logic [1:0] core_sync = 2'b11;
  int core_resets = 0;

  // quantizer state
  bit quantizer_on = 1'b0;
  int send_index = 0;
  int send_mb = 0;
  int send_beat = 0;
  int send_version = -1;
  int assumed_start = 0;
  bit resend_wait = 1'b0;
  longint resend_cycle = 0;
  bit offer_stale = 1'b0;
  int offer_index = 0;
  int offer_mb = 0;
  int offer_slice = 0;
  bit offer_is_header = 1'b0;
  bit offer_intra = 1'b0;
  bit offer_pic_start = 1'b0;
  bit gate_closed[];
  int pause_index = -1;
  bit at_gate = 1'b0;
  bit raw_beat = 1'b0;
  bit rewind_at_reset = 1'b0;
  bit raw_sent = 1'b0;
  bit raw_header[$];
  logic [255:0] raw_data[$];
  longint beats_accepted = 0;
  longint last_progress = 0;
  longint header_cycle[];
  int schedule_base[];

  // events that place a core reset
  longint headers_taken = 0;
  longint replays_taken = 0;
  longint notices_taken = 0;
  longint last_beats = 0;

  // settings written by the host thread
  bit host_load_mode = 1'b1;
  int host_applied = 0;
  int loads_caught = 0;
  int settings_written = 0;
  bit load_at[];

  // picture barrier and resend timing
  int sent_through = -1;
  int barrier_waits = 0;
  int barrier_last = -1;
  int late_rerequests = 0;
  int next_offered = 0;
  int hold_cycles = 0;
  int hold_index = -1;
  int holds_met = 0;
  bit resend_timed = 1'b0;
  longint resend_offered = -1;

  // accepted records, newest last
  int history_index[$];
  int history_mb[$];
  int history_slice[$];
  bit history_intra[$];

  // expected positions
  bit resync_wait = 1'b0;
  int expect_index = 0;
  int expect_line = 0;
  int redo_index = 0;
  int redo_line = 0;
  int free_from = -1;
  int stale_seen = 0;
  int redo_taken = 0;

  // sink state
  int unit_bytes = 0;
  bit unit_exempt = 1'b0;
  bit unit_free = 1'b0;
  int unit_mtu = 0;
  bit in_packet = 1'b0;
  longint units_out = 0;
  longint beats_out = 0;
  int free_mtu = 0;

  function automatic bit all_sent();
    return send_index >= schedule.size();
  endfunction

  function automatic int picture_at(int index);
    return schedule[index];
  endfunction

  function automatic bit nal_done();
    return expect_index >= schedule.size() || (free_from >= 0 && expect_index >= free_from);
  endfunction

  // skip pictures without closes so that redo_index names the next expected picture
  function automatic void settle_redo();
    while (redo_index < schedule.size() && redo_line >= redo_count[picture_at(redo_index)]) begin
      redo_index++;
      redo_line = 0;
    end
  endfunction

  function automatic bit redo_free();
    return free_from >= 0 && redo_index >= free_from;
  endfunction

  function automatic void settle_expect();
    while (expect_index < schedule.size() && expect_line >= nal_count[picture_at(expect_index)]) begin
      expect_index++;
      expect_line = 0;
    end
  endfunction

  // first macroblock of the slice that holds mb, as the expected closes give it
  function automatic int actual_start(int picture, int mb);
    int start = 0;
    for (int e = redo_first[picture]; e < redo_first[picture] + redo_count[picture]; e++)
      if (redo_slice[e] <= mb) start = redo_slice[e];
    return start;
  endfunction

  function automatic int find_history(int mb);
    for (int i = history_mb.size() - 1; i >= 0; i--)
      if (history_mb[i] == mb) return i;
    return -1;
  endfunction

  // quantizer
  task automatic note_header_accepted();
    int position;
    history_index.push_back(offer_index);
    history_mb.push_back(offer_mb);
    history_slice.push_back(offer_slice);
    history_intra.push_back(offer_intra);
    headers_taken++;
    if (history_mb.size() > HISTORY) begin
      void'(history_index.pop_front());
      void'(history_mb.pop_front());
      void'(history_slice.pop_front());
      void'(history_intra.pop_front());
    end
    position = schedule_base[offer_index] + offer_mb;
    if (position < header_cycle.size()) header_cycle[position] = cycle;

    // the first picture start after a core reset sets where comparison resumes
    if (resync_wait && rst_n && offer_pic_start) begin
      resync_wait = 1'b0;
      expect_index = offer_index;
      expect_line = 0;
      redo_index = offer_index;
      redo_line = 0;
      $display("note: after core reset %0d comparison resumes at picture %0d (schedule %0d), cycle %0d",
               core_resets, picture_at(offer_index), offer_index, cycle);
    end
  endtask

  task automatic advance_position();
    send_beat++;
    if (send_beat >= version_count[send_version]) begin
      send_beat = 0;
      send_version = -1;
      send_mb++;
      if (send_mb >= mbs_of(picture_at(send_index))) begin
        if (send_index > sent_through) sent_through = send_index;
        last_beats++;
        send_mb = 0;
        send_index++;
      end
    end
  endtask

  task automatic choose_version();
    int picture = picture_at(send_index);
    longint key;
    if (send_mb == 0) assumed_start = 0;
    key = version_key(picture, send_mb, 8'h10);
    if (!version_of.exists(key)) key = version_key(picture, send_mb, pattern_of(picture, send_mb, assumed_start));

    // pictures coded with another MTU need patterns that the case does not hold, and their output is not compared
    if (!version_of.exists(key) && free_from >= 0 && send_index >= free_from) begin
      send_version = first_version_of[macroblock_key(picture, send_mb)];
      return;
    end
    if (!version_of.exists(key))
      fail($sformatf("beats.hex has no version of picture %0d macroblock %0d for pattern %h (slice start %0d)",
                     picture, send_mb, pattern_of(picture, send_mb, assumed_start), assumed_start));
    send_version = version_of[key];
  endtask

  task automatic present_beat();
    logic [255:0] data;
    int beat;
    if (send_version < 0) choose_version();
    beat = version_first[send_version] + send_beat;
    data = beat_data[beat];
    offer_index = send_index;
    offer_mb = send_mb;
    offer_is_header = beat_header[beat];
    offer_pic_start = 1'b0;
    offer_intra = 1'b0;
    if (beat_header[beat]) begin
      data[31:16] = assumed_start[15:0];
      data[74] = send_mb == mbs_of(picture_at(send_index)) - 1;
      offer_slice = assumed_start;
      offer_intra = data[34:32] <= 3'd1;
      offer_pic_start = data[35];
    end
    q_valid <= 1'b1;
    q_header <= beat_header[beat];
    q_data <= data;
  endtask

  task automatic take_redo(input bit accepted);
    int picture;
    int index;
    int entry;
    int found;
    int expected_start;
    logic replay;
    logic [3:0] stream;
    int slice;
    int mb;
    replay = q_redo_replay;
    stream = q_redo_stream;
    slice = q_redo_slice_mb;
    mb = q_redo_mb;
    last_progress = cycle;
    if ($isunknown({q_redo_replay, q_redo_stream, q_redo_slice_mb, q_redo_mb}))
      fail("q_redo fields unknown in a transfer");
    if (resync_wait && rst_n) fail($sformatf("notice or re-request %0d %0d %0d before the first picture after core reset", replay, slice, mb));
    if (history_index.size() > 0 && mb >= mbs_of(picture_at(history_index[$])))
      fail($sformatf("q_redo_mb %0d outside the picture", mb));

    if (slice == mb) begin
      if (redo_free()) begin
        found = find_history(mb);
        if (found < 0) fail($sformatf("notice or re-request for macroblock %0d, which was not sent", mb));
        index = history_index[found];
      end else begin
        settle_redo();
        if (redo_index >= schedule.size())
          fail($sformatf("unexpected %s: slice %0d mb %0d", replay ? "re-request" : "notice", slice, mb));
        picture = picture_at(redo_index);
        entry = redo_first[picture] + redo_line;
        if (replay !== redo_replay[entry] || stream !== redo_stream[entry] || slice != redo_slice[entry] || mb != redo_mb[entry])
          fail($sformatf("q_redo mismatch (redo.hex line %0d, picture %0d): expected %0d %h %04h %04h, got %0d %h %04h %04h",
                         entry + 1, picture, redo_replay[entry], redo_stream[entry], redo_slice[entry], redo_mb[entry],
                         replay, stream, slice[15:0], mb[15:0]));
        index = redo_index;
        redo_line++;
      end
      redo_taken++;
      if (replay) replays_taken++;
      else notices_taken++;
    end else begin
      if (!replay) fail($sformatf("notice with q_redo_slice_mb %0d and q_redo_mb %0d", slice, mb));
      found = find_history(mb);
      if (found < 0) fail($sformatf("re-request of macroblock %0d, which was not sent", mb));
      index = history_index[found];
      picture = picture_at(index);
      if (!history_intra[found]) fail($sformatf("stale re-request of inter macroblock %0d of picture %0d", mb, picture));
      if (slice > mb) fail($sformatf("stale re-request with slice start %0d after macroblock %0d", slice, mb));
      // the check comes before the size decision, so a macroblock that later opens a slice is judged in the one before
      if (!(free_from >= 0 && index >= free_from)) begin
        expected_start = actual_start(picture, mb);
        if (slice != expected_start && !(expected_start == mb && slice == actual_start(picture, mb - 1)))
          fail($sformatf("stale re-request of macroblock %0d of picture %0d gives slice start %0d, the expected slices give %0d",
                         mb, picture, slice, expected_start));
      end
      if (pattern_of(picture, mb, history_slice[found]) == pattern_of(picture, mb, slice))
        fail($sformatf("re-request of macroblock %0d of picture %0d sent with slice start %0d: same availability under %0d",
                       mb, picture, history_slice[found], slice));
      stale_seen++;
    end
    // the picture barrier keeps every notice and re-request behind the records of its own picture
    if (history_index.size() > 0 && index != history_index[$])
      fail($sformatf("notice or re-request for picture %0d after a record of picture %0d was transferred",
                     picture_at(index), picture_at(history_index[$])));
    if (stream != picture_stream[picture_at(index)])
      fail($sformatf("q_redo_stream %h, picture %0d has stream %h", stream, picture_at(index), picture_stream[picture_at(index)]));

    // the next picture's first record waits behind this transfer, or the picture was sent before it
    if (q_valid && !accepted && offer_is_header && offer_index == index + 1 && offer_mb == 0 && barrier_last != index) begin
      barrier_waits++;
      barrier_last = index;
    end
    if (replay && sent_through >= index) late_rerequests++;

    // a late notice of a picture already sent says nothing about the picture being sent
    if (replay || index >= send_index) assumed_start = slice;
    if (replay) begin
      send_index = index;
      send_mb = mb;
      send_beat = 0;
      send_version = -1;
      resend_wait = 1'b1;
      resend_cycle = cycle + redo_latency;
      resend_timed = 1'b1;
      resend_offered = -1;
      if (q_valid && !accepted) offer_stale = 1'b1;
    end
  endtask

  task automatic quantizer_step();
    bit accepted;
    bit gap;
    bit held;
    accepted = q_valid && q_ready === 1'b1 && !core_hold;
    if (accepted) begin
      beats_accepted++;
      last_progress = cycle;
      // a resent record is taken within the redo latency of its first offer
      if (resend_timed && resend_offered >= 0 && !offer_stale) begin
        if (cycle - resend_offered > redo_latency)
          fail($sformatf("resent record of macroblock %0d taken %0d cycles after it was offered", offer_mb, cycle - resend_offered));
        resend_timed = 1'b0;
      end
      if (raw_beat) begin
        void'(raw_header.pop_front());
        void'(raw_data.pop_front());
        raw_sent = raw_header.size() == 0;
      end
      else begin
        if (offer_is_header) note_header_accepted();
        if (!offer_stale) advance_position();
      end
      offer_stale = 1'b0;
    end

    if (core_live && q_redo_valid === 1'b1 && q_redo_ready) take_redo(accepted);

    // a re-request that was not answered is forgotten at a core reset
    if (!rst_n) begin
      resend_wait = 1'b0;
      resend_timed = 1'b0;
    end

    // an encoder that drops its partial picture at a core reset starts it again
    if (core_hold && rewind_at_reset) begin
      send_mb = 0;
      send_beat = 0;
      send_version = -1;
      offer_stale = 1'b0;
    end
    if (resend_wait && cycle >= resend_cycle) resend_wait = 1'b0;

    gap_state = xorshift(gap_state);
    gap = (gap_state % 100) < in_gap_pct && rst_n && !core_hold;
    at_gate = quantizer_on && !all_sent() && send_mb == 0 && send_beat == 0
              && (gate_closed[send_index] || send_index == pause_index);
    if (q_valid && !accepted && !(rewind_at_reset && core_hold)) begin
    end else if (raw_beat && !raw_sent) begin
      q_valid <= 1'b1;
      q_header <= raw_header[0];
      q_data <= raw_data[0];
    end else if (quantizer_on && !raw_beat && !all_sent() && !resend_wait && !at_gate && !gap) begin
      present_beat();
      if (resend_timed && resend_offered < 0) resend_offered = cycle + 1;
    end else begin
      q_valid <= 1'b0;
    end

    redo_state = xorshift(redo_state);
    held = redo_held(accepted);
    q_redo_ready <= (redo_state % 100) >= redo_stall_pct && !held;
  endtask

  // in a picture with hold 1, q_redo_ready stays 0 until the next picture's first record has been offered
  // for 16 cycles while a notice or re-request waits; with hold N above 1, each transfer waits N cycles
  function automatic bit redo_held(input bit accepted);
    int index;
    if (history_index.size() == 0) return 1'b0;
    index = history_index[$];
    if (index != hold_index) begin
      hold_index = index;
      next_offered = 0;
      hold_cycles = 0;
    end
    if (pic_hold[picture_at(index)] > 1) begin
      // every transfer of the picture waits hold cycles
      if (q_redo_valid !== 1'b1) begin
        hold_cycles = 0;
        return 1'b1;
      end
      hold_cycles++;
      if (hold_cycles == pic_hold[picture_at(index)]) holds_met++;
      return hold_cycles < pic_hold[picture_at(index)];
    end
    if (pic_hold[picture_at(index)] == 0 || index + 1 >= schedule.size()) return 1'b0;
    if (q_redo_valid !== 1'b1) return 1'b1;
    if (q_valid && !accepted && offer_is_header && offer_index == index + 1 && offer_mb == 0) next_offered++;
    if (next_offered == 16) begin
      holds_met++;
      next_offered++;
    end
    if (next_offered > 16) return 1'b0;
    hold_cycles++;
    return hold_cycles <= 5000;
  endfunction

  // AXI4-Stream sink
  task automatic take_beat();
    int line;
    int bytes;
    logic [63:0] mask;
    bytes = popcount8(m_axis_tkeep);
    beats_out++;
    last_progress = cycle;
    if ($isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest}))
      fail($sformatf("m_axis fields unknown in a transfer: keep %h last %b dest %h", m_axis_tkeep, m_axis_tlast, m_axis_tdest));
    if (resync_wait && rst_n) fail("AXI4-Stream beat before the first picture after core reset");
    if (!m_axis_tlast && m_axis_tkeep != 8'hFF) fail($sformatf("tkeep %h on a beat that is not last", m_axis_tkeep));
    if (m_axis_tlast && (m_axis_tkeep == 8'h00 || (m_axis_tkeep & (m_axis_tkeep + 8'h01)) != 8'h00))
      fail($sformatf("tkeep %h on a last beat", m_axis_tkeep));

    if (!in_packet) begin
      settle_expect();
      unit_free = nal_done() && free_from >= 0;
      if (!unit_free && expect_index >= schedule.size())
        fail($sformatf("unexpected AXI4-Stream beat: dest %h last %b keep %h data %h", m_axis_tdest, m_axis_tlast, m_axis_tkeep, m_axis_tdata));
      unit_exempt = !unit_free && nal_unit_single[nal_first[picture_at(expect_index)] + expect_line];
      unit_mtu = unit_free ? free_mtu : pic_mtu[picture_at(expect_index)];
      if (m_axis_tdata[7:0] != 8'h65 && m_axis_tdata[7:0] != 8'h61)
        fail($sformatf("NAL header byte %h", m_axis_tdata[7:0]));
    end
    in_packet = 1'b1;
    unit_bytes += bytes;

    if (unit_free) begin
      assert (unit_bytes <= free_mtu)
      else fail($sformatf("NAL unit passes the MTU: %0d bytes, MTU %0d", unit_bytes, free_mtu));
    end else begin
      assert (unit_bytes <= unit_mtu || unit_exempt)
      else fail($sformatf("NAL unit passes the MTU: %0d bytes, MTU %0d", unit_bytes, unit_mtu));
      if (unit_bytes > unit_mtu && m_axis_tlast) $display("note: NAL unit of one macroblock passes the MTU: %0d bytes", unit_bytes);

      settle_expect();
      if (expect_index >= schedule.size()) fail("AXI4-Stream beat beyond nal.hex");
      line = nal_first[picture_at(expect_index)] + expect_line;
      for (int i = 0; i < 8; i++) mask[8*i +: 8] = {8{nal_keep[line][i]}};
      if (m_axis_tdest !== nal_dest[line] || m_axis_tlast !== nal_last[line] || m_axis_tkeep !== nal_keep[line]
          || ((m_axis_tdata ^ nal_data[line]) & mask) != 64'd0)
        fail($sformatf("AXI4-Stream mismatch at nal.hex line %0d (picture %0d): expected dest %h last %b keep %h data %h, got dest %h last %b keep %h data %h",
                       line + 1, nal_picture[line], nal_dest[line], nal_last[line], nal_keep[line], nal_data[line],
                       m_axis_tdest, m_axis_tlast, m_axis_tkeep, m_axis_tdata));
      expect_line++;
    end

    if (m_axis_tlast) begin
      in_packet = 1'b0;
      unit_bytes = 0;
      units_out++;
    end
  endtask

  task automatic sink_step();
    if (core_live && m_axis_tvalid === 1'b1 && m_axis_tready) take_beat();
    stall_state = xorshift(stall_state);
    m_axis_tready <= (stall_state % 100) >= out_stall_pct;
  endtask

  // handshake outputs are 0 from the second edge after rst_n falls until the core leaves reset, from the
  // first edge in test mode, where the pins act without their synchronizers
  function automatic int sync_edges();
    return test_mode ? 1 : 2;
  endfunction

  task automatic core_reset_step();
    bit in_reset;
    if (core_hold && (q_ready !== 1'b0 || q_redo_valid !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("handshake outputs during core reset: q_ready %b q_redo_valid %b m_axis_tvalid %b",
                     q_ready, q_redo_valid, m_axis_tvalid));
    if (core_live && $isunknown({q_ready, q_redo_valid, m_axis_tvalid}))
      fail($sformatf("handshake outputs unknown: q_ready %b q_redo_valid %b m_axis_tvalid %b", q_ready, q_redo_valid, m_axis_tvalid));
    // two synchronizer stages, so a pin low at one edge alone gives one cycle of reset
    core_sync = {core_sync[0], rst_n};
    in_reset = test_mode ? !rst_n : !core_sync[1];
    if (in_reset && !core_hold) begin
      core_hold = 1'b1;
      core_live = 1'b0;
      in_packet = 1'b0;
      unit_bytes = 0;
      if (quantizer_on) resync_wait = 1'b1;
    end else if (!in_reset && core_hold) begin
      core_hold = 1'b0;
      core_live = 1'b1;
      if (quantizer_on && !q_valid && !at_gate && pause_index < 0) fail("no quantizer beat offered as the core leaves reset");
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    quantizer_step();
    sink_step();
    core_reset_step();
  end

  // a source holds valid and its fields until the transfer
  assert property (@(posedge clk) disable iff (!rst_n || !core_live)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep)
                                        && $stable(m_axis_tlast) && $stable(m_axis_tdest))
  else fail("m_axis fields changed while tvalid was high and tready low");

  assert property (@(posedge clk) disable iff (!rst_n || !core_live)
    q_redo_valid && !q_redo_ready |=> q_redo_valid && $stable(q_redo_replay) && $stable(q_redo_stream)
                                      && $stable(q_redo_slice_mb) && $stable(q_redo_mb))
  else fail("q_redo fields changed while q_redo_valid was high and q_redo_ready low");

  // sys domain monitor
  bit sys_live = 1'b0;
  bit sys_hold = 1'b0;
  int sys_fall_edges = 0;
  int sys_rise_edges = 0;
  bit last_req = 1'b0;
  int sys_resets = 0;

  always @(posedge sys_clk) begin
    if (sys_hold && cfg_ack !== 1'b0) fail("cfg_ack during register port reset");
    if (sys_live && $isunknown(cfg_ack)) fail("cfg_ack unknown");
    if ((sys_live || sys_hold) && cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    if (sys_live && cfg_ack === 1'b1 && !last_req) fail("cfg_ack without a request");
    last_req = cfg_req;
    if (!sys_rst_n) begin
      sys_rise_edges = 0;
      if (sys_fall_edges < 2) sys_fall_edges++;
      if (sys_fall_edges == sync_edges() && !sys_hold) begin
        sys_hold = 1'b1;
        sys_live = 1'b0;
      end
    end else begin
      sys_fall_edges = 0;
      if (sys_hold) begin
        sys_rise_edges++;
        if (sys_rise_edges == sync_edges()) begin
          sys_hold = 1'b0;
          sys_live = 1'b1;
        end
      end
    end
  end

  // register host, driven and sampled on the falling edge of sys_clk; one thread at a time holds the port
  bit reg_busy = 1'b0;

  task automatic reg_lock();
    while (reg_busy) @(negedge sys_clk);
    reg_busy = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_busy = 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input bit keep_request = 1'b0);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge sys_clk);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack one cycle after the request to %h", address));
    read_data = cfg_rdata;
    if (!keep_request) cfg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit locked = 1'b0);
    logic [31:0] ignored;
    if (!locked) reg_lock();
    access(1'b1, address, data, ignored);
    @(negedge sys_clk);
    if (!locked) reg_unlock();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit locked = 1'b0);
    if (!locked) reg_lock();
    access(1'b0, address, 32'd0, data);
    @(negedge sys_clk);
    if (!locked) reg_unlock();
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h expected %h, got %h", what, address, expected, data));
  endtask

  // settings of the picture at schedule index
  task automatic configure(input int index = 0);
    int picture = picture_at(index);
    mtu_register = pic_mtu[picture];
    reg_write(ADDR_MTU, pic_mtu[picture]);
    reg_write(ADDR_PIC_SIZE, pic_size_of(picture));
    reg_write(ADDR_APPLY, 32'd1);
    reg_expect(ADDR_MTU, pic_mtu[picture], "configured MTU");
    reg_expect(ADDR_PIC_SIZE, pic_size_of(picture), "configured PIC_SIZE");
    wait_apply_idle();
    host_applied = index;
  endtask

  task automatic wait_apply_idle();
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(ADDR_APPLY, data);
      polls++;
      if (polls > 1000) fail("APPLY stays busy");
    end while (data[1]);
    if (data !== 32'd1) fail($sformatf("APPLY after apply: expected 00000001, got %h", data));
  endtask

  // run end
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_traffic_done();
    forever begin
      @(posedge clk);
      settle_redo();
      settle_expect();
      if (all_sent() && !resend_wait && nal_done() && !in_packet && (redo_index >= schedule.size() || redo_free())
          && !(q_redo_valid === 1'b1)) break;
      if (cycle - last_progress > 40000) fail("watchdog: no transfer for 40000 cycles");
    end
    // nothing more may come out
    wait_clk(3000);
  endtask

  task automatic check_counters();
    int total_slices = 0;
    int total_rerequests = 0;
    int total_mbs = 0;
    int total_oversize;
    bit any_oversize;
    logic [31:0] status;
    repeat (20) @(negedge sys_clk);
    foreach (schedule[i]) begin
      total_slices += nal_units[schedule[i]];
      total_rerequests += redo_rerequests[schedule[i]];
      total_mbs += mbs_of(schedule[i]);
    end
    total_oversize = oversize * repeat_count;
    reg_expect(ADDR_SLICE_COUNT, total_slices, "SLICE_COUNT");
    reg_expect(ADDR_MB_COUNT, total_mbs, "MB_COUNT");
    reg_expect(ADDR_REDO_COUNT, total_rerequests + stale_seen, "REDO_COUNT");
    if (oversize >= 0) reg_expect(ADDR_OVERSIZE_COUNT, total_oversize, "OVERSIZE_COUNT");
    reg_read(ADDR_STATUS, status);
    any_oversize = oversize > 0;
    if (oversize >= 0 && status[1] !== any_oversize) fail($sformatf("STATUS.oversize %b, expected %b", status[1], any_oversize));
    if (level_err >= 0 && status[0] !== (level_err != 0)) fail($sformatf("STATUS.level_err %b, expected %0d", status[0], level_err));
    if (status[31:2] !== '0) fail($sformatf("STATUS %h", status));
  endtask

  task automatic report_window();
    longint worst = 0;
    for (int k = 0; k + 128 < header_cycle.size(); k++)
      if (header_cycle[k + 128] - header_cycle[k] > worst) worst = header_cycle[k + 128] - header_cycle[k];
    if (header_cycle.size() <= 128) $display("note: fewer than 129 macroblocks, no window");
    else $display("FIGURE mb_window_cycles %0d", worst);
  endtask

  task automatic pass();
    finished = 1'b1;
    $display("stats: %0d pictures, %0d beats in, %0d NAL units out, %0d notices and close re-requests, %0d stale re-requests, %0d cycles",
             schedule.size(), beats_accepted, units_out, redo_taken, stale_seen, cycle);
    $display("stats: %0d barrier waits, %0d late re-requests, %0d held transfers, %0d settings written, %0d during a load, %0d core resets, %0d register port resets",
             barrier_waits, late_rerequests, holds_met, settings_written, loads_caught, core_resets, sys_resets);
    $display("BENCH PASS");
    $finish;
  endtask

  // resets
  task automatic core_reset_pulse(input int hold_cycles);
    logic [31:0] data;
    @(posedge clk);
    #(0.29 * period_ns);
    rst_n = 1'b0;
    core_resets++;
    $display("note: core reset %0d at cycle %0d, packet open %b, picture %0d macroblock %0d sent",
             core_resets, cycle, in_packet, send_index, send_mb);
    // the register port keeps answering
    @(negedge sys_clk);
    reg_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    reg_expect(ADDR_MTU, mtu_register, "MTU during core reset");
    reg_read(ADDR_APPLY, data);
    if (data[0] !== 1'b1) fail($sformatf("APPLY during core reset: %h", data));
    if (rst_n !== 1'b0) fail("core reset ended early");
    wait_clk(hold_cycles);
    #(0.37 * period_ns);
    rst_n = 1'b1;
  endtask

  // the pin low at edges rising edges of clk, with no register access meanwhile
  task automatic core_reset_short(input int edges);
    @(posedge clk);
    #(0.29 * period_ns);
    rst_n = 1'b0;
    core_resets++;
    $display("note: core reset %0d at cycle %0d, low for %0d edges, picture %0d macroblock %0d sent",
             core_resets, cycle, edges, send_index, send_mb);
    repeat (edges) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_resync();
    longint start = cycle;
    while (resync_wait || core_hold || !rst_n) begin
      @(posedge clk);
      if (cycle - start > 200000) fail("watchdog: no picture start after core reset");
    end
  endtask

  // sys reset with a read held across its end, which must be answered as the port leaves reset
  task automatic sys_reset_pulse(input int hold_cycles, input bit load_pending);
    sys_reset_enter(load_pending);
    sys_reset_leave(hold_cycles);
  endtask

  task automatic sys_reset_enter(input bit load_pending);
    #(1.13);
    sys_rst_n = 1'b0;
    sys_resets++;
    $display("note: register port reset %0d at cycle %0d, load %b", sys_resets, cycle, load_pending);
    repeat (3) @(negedge sys_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_APPLY;
    cfg_wdata = 32'd0;
  endtask

  task automatic sys_reset_leave(input int hold_cycles);
    repeat (hold_cycles) @(negedge sys_clk);
    #(1.71);
    sys_rst_n = 1'b1;

    // out of reset on the second rising edge, request seen on the third
    @(posedge sys_clk);
    @(negedge sys_clk);
    if (cfg_ack !== 1'b0) fail("cfg_ack before the register port left reset");
    @(posedge sys_clk);
    @(negedge sys_clk);
    if (cfg_ack !== 1'b0) fail("cfg_ack before the register port left reset");
    @(negedge sys_clk);
    if (cfg_ack !== 1'b1) fail("no cfg_ack to the access in the first cycle after register port reset");
    if (cfg_rdata !== 32'd0) fail($sformatf("APPLY after register port reset: expected 00000000, got %h", cfg_rdata));
    cfg_req = 1'b0;
    @(negedge sys_clk);
    reg_expect(ADDR_ID, ID_VALUE, "ID after register port reset");
    reg_expect(ADDR_MTU, MTU_RESET, "MTU after register port reset");
    reg_expect(ADDR_PIC_SIZE, PIC_SIZE_RESET, "PIC_SIZE after register port reset");
    reg_expect(ADDR_APPLY, 32'd0, "APPLY after register port reset");
  endtask

  task automatic power_up();
    #(7.9);
    sys_rst_n = 1'b1;
    #(4.45);
    rst_n = 1'b1;
    while (!(core_live && sys_live)) @(negedge sys_clk);
    @(negedge sys_clk);
  endtask

  // picture settings: each change is written before the picture's first record, or during the load of the
  // picture before when it has apply; the picture before is then held at its first record, and every
  // write waits until the pictures before it are out, so that their loads are over

  function automatic bit same_settings(int a, int b);
    return pic_width[a] == pic_width[b] && pic_height[a] == pic_height[b] && pic_mtu[a] == pic_mtu[b];
  endfunction

  function automatic bit settings_change();
    for (int i = 1; i < schedule.size(); i++)
      if (!same_settings(picture_at(i), picture_at(i - 1))) return 1'b1;
    return 1'b0;
  endfunction

  task automatic plan_gates();
    bit changed;
    load_at = new[schedule.size()];
    foreach (load_at[i]) load_at[i] = 1'b0;
    for (int i = 1; i < schedule.size(); i++) begin
      changed = !same_settings(picture_at(i), picture_at(i - 1));
      load_at[i] = host_load_mode && changed && pic_apply[picture_at(i)] && !load_at[i - 1];
      if (load_at[i]) gate_closed[i - 1] = 1'b1;
      else if (changed) gate_closed[i] = 1'b1;
    end
  endtask

  function automatic bit drained(int index);
    settle_expect();
    settle_redo();
    return resync_wait || expect_index >= index && redo_index >= index && !in_packet && !resend_wait;
  endfunction

  task automatic write_settings(input int index, input bit apply);
    int picture = picture_at(index);
    mtu_register = pic_mtu[picture];
    reg_write(ADDR_MTU, pic_mtu[picture], 1'b1);
    reg_write(ADDR_PIC_SIZE, pic_size_of(picture), 1'b1);
    if (apply) begin
      reg_write(ADDR_APPLY, 32'd1, 1'b1);
      host_applied = index;
      settings_written++;
    end
  endtask

  task automatic host_settings();
    logic [31:0] data;
    int polls;
    int i = 0;
    while (i < schedule.size()) begin
      if (!gate_closed[i]) begin
        i++;
        continue;
      end
      while (!(at_gate && send_index == i && drained(i))) @(negedge sys_clk);
      reg_lock();
      if (!same_settings(picture_at(i), picture_at(host_applied))) write_settings(i, 1'b1);
      if (i + 1 < schedule.size() && load_at[i + 1]) begin
        // the registers change before the load of picture i, which must copy the snapshot alone
        write_settings(i + 1, 1'b0);
        gate_closed[i] = 1'b0;
        polls = 0;
        do begin
          access(1'b0, ADDR_APPLY, 32'd0, data, 1'b1);
          polls++;
          if (polls > 20000) fail($sformatf("settings: no load seen at the start of schedule picture %0d", i));
        end while (!data[1]);
        access(1'b1, ADDR_APPLY, 32'd1, data, 1'b1);
        access(1'b0, ADDR_APPLY, 32'd0, data, 1'b0);
        if (data[1]) loads_caught++;
        @(negedge sys_clk);
        host_applied = i + 1;
        settings_written++;
        i += 2;
      end else begin
        gate_closed[i] = 1'b0;
        i++;
      end
      reg_unlock();
    end
  endtask

  task automatic start_host();
    plan_gates();
    fork
      host_settings();
    join_none
  endtask

  // counters against the expected events of schedule pictures from to upto - 1, over a base
  logic [31:0] counts[5];
  logic [31:0] count_base[4];
  int stale_base = 0;

  task automatic read_counters();
    reg_read(ADDR_SLICE_COUNT, counts[0]);
    reg_read(ADDR_MB_COUNT, counts[1]);
    reg_read(ADDR_REDO_COUNT, counts[2]);
    reg_read(ADDR_OVERSIZE_COUNT, counts[3]);
    reg_read(ADDR_STATUS, counts[4]);
  endtask

  task automatic expect_counters(input int from, input int upto, input string what);
    logic [31:0] want[4];
    string names[4] = '{"SLICE_COUNT", "MB_COUNT", "REDO_COUNT", "OVERSIZE_COUNT"};
    for (int k = 0; k < 4; k++) want[k] = count_base[k];
    for (int i = from; i < upto; i++) begin
      want[0] += nal_units[picture_at(i)];
      want[1] += mbs_of(picture_at(i));
      want[2] += redo_rerequests[picture_at(i)];
    end
    want[2] += stale_seen - stale_base;
    repeat (20) @(negedge sys_clk);
    read_counters();
    for (int k = 0; k < 4; k++)
      if (counts[k] !== want[k])
        fail($sformatf("%s %s: expected %0d, got %0d (schedule pictures %0d to %0d)", what, names[k], want[k], counts[k], from, upto - 1));
    if (counts[4] !== 32'd0) fail($sformatf("%s STATUS: expected 00000000, got %h", what, counts[4]));
  endtask

  // the quantizer stops at the first record of schedule picture index once everything before it is out
  task automatic quiet_at(input int index);
    pause_index = index;
    forever begin
      @(posedge clk);
      if (at_gate && send_index == index && !resync_wait && q_redo_valid !== 1'b1 && drained(index)) break;
      if (all_sent()) fail($sformatf("quiet point at schedule picture %0d not reached", index));
      if (cycle - last_progress > 40000) fail("watchdog: no transfer for 40000 cycles");
    end
    wait_clk(200);
    @(negedge sys_clk);
  endtask

  task automatic resume();
    while (core_hold || !rst_n) @(posedge clk);
    pause_index = -1;
    wait_core_resync();
  endtask

  // tests
  task automatic run_traffic();
    int holds_needed = 0;
    configure();
    if (settings_change()) start_host();
    quantizer_on = 1'b1;
    wait_traffic_done();
    check_counters();
    if (barrier_min >= 0 && barrier_waits < barrier_min)
      fail($sformatf("%0d records waited at the picture barrier, the case needs %0d", barrier_waits, barrier_min));
    foreach (schedule[i]) if (pic_hold[schedule[i]] == 1) holds_needed++;
    if (holds_met < holds_needed)
      fail($sformatf("%0d notices or re-requests held while the next picture was offered, the case holds %0d pictures", holds_met, holds_needed));
    if (late_min >= 0 && late_rerequests < late_min)
      fail($sformatf("%0d re-requests after their picture's last beat, the case needs %0d", late_rerequests, late_min));
    if (test_name == "workload") report_window();
  endtask

  // about three times what a design at the budget needs
  function automatic longint watchdog_cycles();
    longint total_mbs = 0;
    longint sweep = test_name == "regs" || test_name == "status_clear" ? SWEEP_GROUPS * (SWEEP_WRITES + 1) * 6000 : 0;
    foreach (schedule[i]) total_mbs += mbs_of(schedule[i]);
    return total_mbs * 400 + longint'(redo_replay.size()) * repeat_count * redo_latency * 2 + longint'(schedule.size()) * 3000
           + sweep + 100000;
  endfunction

  // moments of a core reset, found at the ports
  localparam int M_PACKET = 0;
  localparam int M_REREQUEST = 1;
  localparam int M_NOTICE = 2;
  localparam int M_HEADER = 3;
  localparam int M_LAST = 4;
  localparam int M_HELD = 5;
  localparam int M_RESEND = 6;
  localparam int M_BARRIER = 7;

  task automatic wait_moment(input int kind, input int delay, input int limit, output bit found);
    longint headers = headers_taken;
    longint replays = replays_taken;
    longint notices = notices_taken;
    longint lasts = last_beats;
    found = 1'b0;
    while (!found && send_index < limit) begin
      @(posedge clk);
      if (resync_wait || core_hold) continue;
      case (kind)
        M_PACKET: found = in_packet;
        M_REREQUEST: found = replays_taken > replays;
        M_NOTICE: found = notices_taken > notices;
        M_HEADER: found = headers_taken > headers;
        M_LAST: found = last_beats > lasts;
        M_HELD: found = q_redo_valid === 1'b1 && !q_redo_ready;
        M_RESEND: found = resend_wait;
        M_BARRIER: found = q_valid && q_ready !== 1'b1 && offer_is_header && offer_mb == 0 && offer_index > 0;
        default: found = 1'b0;
      endcase
    end
    if (found) wait_clk(delay);
  endtask

  int short_resets = 40;

  task automatic run_core_reset();
    int kinds[12] = '{M_PACKET, M_REREQUEST, M_HEADER, M_NOTICE, M_HEADER, M_LAST, M_HEADER, M_RESEND, M_HEADER,
                      M_BARRIER, M_HEADER, M_HELD};
    int delays[12] = '{0, 0, 12, 2, 40, 0, 70, 0, 25, 0, 100, 3};
    int holds[12] = '{9, 5, 7, 11, 3, 6, 13, 4, 5, 8, 6, 5};
    bit found;
    int reached = 0;
    int polls;
    logic [31:0] data;
    int quiet_b;
    int quiet_c;
    host_load_mode = 1'b0;
    configure();
    start_host();
    quantizer_on = 1'b1;

    // one-cycle resets about 100 cycles after a notice taken at once, when the macroblock after the
    // re-coded one is handed on for merging
    redo_stall_pct = 0;
    for (int k = 0; k < short_resets; k++) begin
      wait_moment(M_NOTICE, 100 + k % 10, schedule.size() - 40, found);
      if (!found) fail($sformatf("core reset: no notice for short pulse %0d", k));
      core_reset_short(1);
      wait_core_resync();
    end
    redo_stall_pct = 20;

    // busy moments, each followed by the next picture start
    foreach (kinds[k]) begin
      wait_moment(kinds[k], delays[k], schedule.size() - 24, found);
      if (!found) begin
        $display("note: core reset moment %0d not reached", k);
        continue;
      end
      reached++;
      core_reset_pulse(holds[k]);
      wait_core_resync();
    end
    if (reached < 9) fail($sformatf("core reset: only %0d of 12 moments reached", reached));


    // a core reset during a load of the snapshot: the load ends, and the next picture start loads again
    quiet_b = send_index + 2;
    quiet_at(quiet_b);
    reg_write(ADDR_APPLY, 32'd1);
    reg_lock();
    pause_index = -1;
    polls = 0;
    do begin
      access(1'b0, ADDR_APPLY, 32'd0, data, 1'b1);
      polls++;
      if (polls > 20000) fail("core reset: no load seen at the picture start");
    end while (!data[1]);
    cfg_req = 1'b0;
    reg_unlock();
    core_reset_pulse(5);
    wait_core_resync();
    wait_apply_idle();

    // a core reset with nothing in flight leaves the counters alone, and they are exact from there
    quiet_b = send_index + 2;
    quiet_at(quiet_b);
    read_counters();
    if (counts[4] !== 32'd0) fail($sformatf("STATUS %h after core resets", counts[4]));
    for (int k = 0; k < 4; k++) count_base[k] = counts[k];
    core_reset_pulse(6);
    while (core_hold || !rst_n) @(posedge clk);
    stale_base = stale_seen;
    expect_counters(quiet_b, quiet_b, "after a quiet core reset");
    resume();

    // test mode: both resets act without their synchronizers
    quiet_c = quiet_b + 5;
    quiet_at(quiet_c);
    expect_counters(quiet_b, quiet_c, "before test mode");
    test_mode = 1'b1;
    sys_reset_direct();
    configure(quiet_c);
    core_reset_pulse(4);
    for (int k = 0; k < 4; k++) count_base[k] = 0;
    stale_base = stale_seen;
    resume();
    wait_traffic_done();
    expect_counters(quiet_c, schedule.size(), "in test mode");
    reg_expect(ADDR_APPLY, 32'd1, "APPLY after core resets");
  endtask

  // register port reset in test mode, with a read held across its end
  task automatic sys_reset_direct();
    reg_lock();
    @(negedge sys_clk);
    #(1.13);
    sys_rst_n = 1'b0;
    sys_resets++;
    $display("note: register port reset %0d at cycle %0d in test mode", sys_resets, cycle);
    @(negedge sys_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_APPLY;
    cfg_wdata = 32'd0;
    repeat (3) @(negedge sys_clk);
    #(1.71);
    sys_rst_n = 1'b1;
    // the pin acts directly, so the first rising edge after it rises already sees the request
    @(negedge sys_clk);
    if (cfg_ack !== 1'b1) fail("no cfg_ack on the first edge after the register port reset in test mode");
    if (cfg_rdata !== 32'd0) fail($sformatf("APPLY after register port reset: expected 00000000, got %h", cfg_rdata));
    cfg_req = 1'b0;
    @(negedge sys_clk);
    reg_unlock();
    reg_expect(ADDR_MTU, MTU_RESET, "MTU after register port reset in test mode");
    reg_expect(ADDR_PIC_SIZE, PIC_SIZE_RESET, "PIC_SIZE after register port reset in test mode");
    read_counters();
    foreach (counts[k])
      if (counts[k] !== 32'd0) fail($sformatf("counter %0d after register port reset in test mode: %h", k, counts[k]));
  endtask

  task automatic run_sys_reset();
    logic [31:0] data;
    int polls;
    int gate;
    int quiet;
    configure();
    gate = schedule.size() > 2 ? 2 : 1;
    quiet = gate + 3;
    if (quiet >= schedule.size()) fail("register port reset: the case needs six pictures");
    gate_closed[gate] = 1'b1;
    quantizer_on = 1'b1;

    // mid-traffic
    while (!(beats_out > 4 && in_packet) && !at_gate) begin
      @(posedge clk);
      if (all_sent()) fail("register port reset: no traffic found");
    end
    @(negedge sys_clk);
    sys_reset_pulse(6, 1'b0);

    // during a load of the snapshot at the picture start behind the gate
    configure_registers();
    while (!at_gate) @(negedge sys_clk);
    gate_closed[gate] = 1'b0;
    polls = 0;
    do begin
      access(1'b0, ADDR_APPLY, 32'd0, data);
      polls++;
      if (polls > 20000) fail("register port reset: no load seen at the picture start");
    end while (!data[1]);
    cfg_req = 1'b0;
    sys_reset_pulse(5, 1'b1);

    // a picture start while the register port is held in reset, after an APPLY of other settings: its
    // load meets the reset and ends without a copy, so the picture keeps the shadow copy and is coded
    // and sent whole before the reset ends
    quiet_at(quiet - 1);
    reg_write(ADDR_MTU, 32'd600);
    reg_write(ADDR_PIC_SIZE, 32'h0003_0004);
    reg_write(ADDR_APPLY, 32'd1);
    @(negedge sys_clk);
    sys_reset_enter(1'b1);
    quiet_at(quiet);
    sys_reset_leave(1);

    // with nothing in flight, after an APPLY of other settings: the snapshot is gone, so the later
    // pictures keep the shadow copy, and the counters are exact from zero
    quiet_at(quiet);
    reg_write(ADDR_MTU, 32'd700);
    reg_write(ADDR_PIC_SIZE, 32'h0005_0009);
    reg_write(ADDR_APPLY, 32'd1);
    @(negedge sys_clk);
    sys_reset_pulse(4, 1'b0);
    for (int k = 0; k < 4; k++) count_base[k] = 0;
    stale_base = stale_seen;
    expect_counters(quiet, quiet, "after a quiet register port reset");
    pause_index = -1;

    wait_traffic_done();
    repeat (20) @(negedge sys_clk);
    reg_expect(ADDR_APPLY, 32'd0, "APPLY at the end");
    reg_expect(ADDR_MTU, MTU_RESET, "MTU at the end");
    expect_counters(quiet, schedule.size(), "after register port resets");
  endtask

  task automatic configure_registers();
    reg_write(ADDR_MTU, mtu);
    reg_write(ADDR_PIC_SIZE, {7'd0, 9'(height), 7'd0, 9'(width)});
    reg_write(ADDR_APPLY, 32'd1);
  endtask

  task automatic regs_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, "ID reset value");
    reg_expect(ADDR_MTU, MTU_RESET, "MTU reset value");
    reg_expect(ADDR_PIC_SIZE, PIC_SIZE_RESET, "PIC_SIZE reset value");
    reg_expect(ADDR_APPLY, 32'd0, "APPLY reset value");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS reset value");
    reg_expect(ADDR_SLICE_COUNT, 32'd0, "SLICE_COUNT reset value");
    reg_expect(ADDR_MB_COUNT, 32'd0, "MB_COUNT reset value");
    reg_expect(ADDR_REDO_COUNT, 32'd0, "REDO_COUNT reset value");
    reg_expect(ADDR_OVERSIZE_COUNT, 32'd0, "OVERSIZE_COUNT reset value");
  endtask

  task automatic regs_map();
    logic [31:0] data;
    logic [15:0] unmapped[6] = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h8000, 16'hFFFC};

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end

    // address bits 1:0 are ignored
    reg_expect(16'h0001, ID_VALUE, "ID at 0001");
    reg_expect(16'h0003, ID_VALUE, "ID at 0003");
    reg_write(16'h0006, 32'd777);
    reg_expect(ADDR_MTU, 32'd777, "MTU written at 0006");
    reg_expect(16'h0005, 32'd777, "MTU at 0005");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_SLICE_COUNT, 32'h1234);
    reg_write(ADDR_MB_COUNT, 32'h1234);
    reg_write(ADDR_REDO_COUNT, 32'h1234);
    reg_write(ADDR_OVERSIZE_COUNT, 32'h1234);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_expect(ADDR_SLICE_COUNT, 32'd0, "SLICE_COUNT after write");
    reg_expect(ADDR_MB_COUNT, 32'd0, "MB_COUNT after write");
    reg_expect(ADDR_REDO_COUNT, 32'd0, "REDO_COUNT after write");
    reg_expect(ADDR_OVERSIZE_COUNT, 32'd0, "OVERSIZE_COUNT after write");

    // STATUS clears only bits that are set
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after writing ones");

    // MTU clamps
    reg_write(ADDR_MTU, 32'd511);
    reg_expect(ADDR_MTU, 32'd512, "MTU written 511");
    reg_write(ADDR_MTU, 32'd512);
    reg_expect(ADDR_MTU, 32'd512, "MTU written 512");
    reg_write(ADDR_MTU, 32'd3500);
    reg_expect(ADDR_MTU, 32'd3500, "MTU written 3500");
    reg_write(ADDR_MTU, 32'd3501);
    reg_expect(ADDR_MTU, 32'd3500, "MTU written 3501");
    reg_write(ADDR_MTU, 32'd0);
    reg_expect(ADDR_MTU, 32'd512, "MTU written 0");
    reg_write(ADDR_MTU, 32'd4095);
    reg_expect(ADDR_MTU, 32'd3500, "MTU written 4095");
    reg_write(ADDR_MTU, 32'd1000);
    reg_expect(ADDR_MTU, 32'd1000, "MTU written 1000");

    // PIC_SIZE clamps each field to 1 to 256
    reg_write(ADDR_PIC_SIZE, 32'h0000_0000);
    reg_expect(ADDR_PIC_SIZE, 32'h0001_0001, "PIC_SIZE written 0 by 0");
    reg_write(ADDR_PIC_SIZE, 32'h0001_0001);
    reg_expect(ADDR_PIC_SIZE, 32'h0001_0001, "PIC_SIZE written 1 by 1");
    reg_write(ADDR_PIC_SIZE, 32'h0100_0100);
    reg_expect(ADDR_PIC_SIZE, 32'h0100_0100, "PIC_SIZE written 256 by 256");
    reg_write(ADDR_PIC_SIZE, 32'h0101_0101);
    reg_expect(ADDR_PIC_SIZE, 32'h0100_0100, "PIC_SIZE written 257 by 257");
    reg_write(ADDR_PIC_SIZE, 32'h0000_0101);
    reg_expect(ADDR_PIC_SIZE, 32'h0001_0100, "PIC_SIZE written 0 high, 257 wide");
    reg_write(ADDR_PIC_SIZE, 32'h0101_0000);
    reg_expect(ADDR_PIC_SIZE, 32'h0100_0001, "PIC_SIZE written 257 high, 0 wide");
    reg_write(ADDR_PIC_SIZE, 32'hFFFF_FFFF);
    reg_expect(ADDR_PIC_SIZE, 32'h0100_0100, "PIC_SIZE written all ones");
    reg_write(ADDR_PIC_SIZE, 32'h0023_0011);
    reg_expect(ADDR_PIC_SIZE, 32'h0023_0011, "PIC_SIZE written 35 by 17");

    // writing 0 to APPLY does nothing
    reg_write(ADDR_APPLY, 32'hFFFF_FFFE);
    reg_expect(ADDR_APPLY, 32'd0, "APPLY after writing 0 to bit 0");

    // back-to-back accesses, each started in the cycle of the previous acknowledge
    @(negedge sys_clk);
    access(1'b1, ADDR_MTU, 32'd2000, data, 1'b1);
    access(1'b0, ADDR_MTU, 32'd0, data, 1'b1);
    if (data !== 32'd2000) fail($sformatf("back-to-back MTU read %h", data));
    access(1'b1, ADDR_PIC_SIZE, 32'h0009_0007, data, 1'b1);
    access(1'b0, ADDR_ID, 32'd0, data, 1'b1);
    if (data !== ID_VALUE) fail($sformatf("back-to-back ID read %h", data));
    access(1'b0, ADDR_PIC_SIZE, 32'd0, data, 1'b1);
    if (data !== 32'h0009_0007) fail($sformatf("back-to-back PIC_SIZE read %h", data));
    access(1'b1, ADDR_MTU, 32'd3600, data, 1'b1);
    access(1'b0, ADDR_MTU, 32'd0, data, 1'b1);
    if (data !== 32'd3500) fail($sformatf("back-to-back MTU read after clamp %h", data));
    access(1'b0, ADDR_APPLY, 32'd0, data, 1'b0);
    if (data !== 32'd0) fail($sformatf("back-to-back APPLY read %h", data));
    @(negedge sys_clk);
  endtask

  // units of later pictures in the expected stream that pass the new MTU
  int free_units_over = 0;

  task automatic count_free_units();
    for (int i = free_from; i < schedule.size(); i++)
      for (int l = nal_first[schedule[i]]; l < nal_first[schedule[i]] + nal_count[schedule[i]]; l++)
        if (nal_last[l] && nal_unit_bytes[l] > free_mtu) free_units_over++;
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] set_bits;
    int polls;
    bit confirmed;
    regs_reset_values();
    regs_map();

    // the first pictures run with the case settings, and the MTU register changes before picture 1
    configure();
    free_mtu = 1000;
    free_from = 2;
    gate_closed[1] = 1'b1;
    if (schedule.size() < 3) fail("regs: the case needs three pictures");
    count_free_units();
    if (free_units_over == 0) fail($sformatf("regs: no NAL unit of the later pictures passes %0d bytes, so the new MTU cannot show", free_mtu));
    quantizer_on = 1'b1;
    while (!at_gate) @(negedge sys_clk);
    mtu_register = free_mtu;
    reg_write(ADDR_MTU, free_mtu);
    reg_expect(ADDR_APPLY, 32'd1, "APPLY before the load");

    // APPLY while the core loads the old snapshot: picture 1 keeps the case MTU, later pictures take the new one
    gate_closed[1] = 1'b0;
    polls = 0;
    do begin
      access(1'b0, ADDR_APPLY, 32'd0, data, 1'b1);
      polls++;
      if (polls > 20000) fail("regs: no load seen at the picture start");
    end while (!data[1]);
    access(1'b1, ADDR_APPLY, 32'd1, data, 1'b1);
    access(1'b0, ADDR_APPLY, 32'd0, data, 1'b0);
    confirmed = data[1];
    if (!confirmed) fail("regs: the load ended before the APPLY write, so the test did not reach its case");
    @(negedge sys_clk);
    do reg_read(ADDR_APPLY, data); while (data[1]);
    if (data !== 32'd1) fail($sformatf("APPLY after the load: %h", data));

    wait_traffic_done();

    // STATUS bits that the case sets are cleared one at a time
    repeat (20) @(negedge sys_clk);
    reg_read(ADDR_STATUS, status);
    if (level_err >= 0 && status[0] !== (level_err != 0)) fail($sformatf("STATUS.level_err %b, expected %0d", status[0], level_err));
    if (status[31:2] !== '0) fail($sformatf("STATUS %h before the format error", status));
    set_bits = status;
    for (int b = 0; b < 2; b++) begin
      if (set_bits[b]) begin
        reg_write(ADDR_STATUS, 32'd1 << b);
        set_bits[b] = 1'b0;
        reg_expect(ADDR_STATUS, set_bits, $sformatf("STATUS after clearing bit %0d", b));
      end
    end

    // a block beat where a header record is due sets format_err, which only a one clears
    raw_header = '{1'b0};
    raw_data = '{{16{16'h0001}}};
    raw_beat = 1'b1;
    while (!raw_sent) @(posedge clk);
    repeat (30) @(negedge sys_clk);
    reg_expect(ADDR_STATUS, 32'd4, "STATUS after a block beat in place of a header record");
    reg_write(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_STATUS, 32'd4, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    reg_expect(ADDR_STATUS, 32'd4, "STATUS after writing ones to the other bits");
    reg_write(ADDR_STATUS, 32'd4);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after clearing format_err");
    raw_beat = 1'b0;
    quantizer_on = 1'b0;
    core_reset_pulse(8);
    repeat (30) @(negedge sys_clk);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after core reset");

    // a header record where a block is due, after the first blocks of an I_NxN macroblock that opens a
    // picture, sets format_err again; only a core reset ends the undefined stream
    raw_header = '{1'b1, 1'b0, 1'b0, 1'b1};
    raw_data = '{format_record(), {16{16'h0003}}, {16{16'hFFFF}}, format_record()};
    raw_sent = 1'b0;
    raw_beat = 1'b1;
    while (!raw_sent) @(posedge clk);
    raw_beat = 1'b0;
    repeat (30) @(negedge sys_clk);
    reg_expect(ADDR_STATUS, 32'd4, "STATUS after a header record in place of a block");
    core_reset_pulse(8);
    repeat (30) @(negedge sys_clk);
    reg_expect(ADDR_STATUS, 32'd4, "STATUS after core reset");
    reg_write(ADDR_STATUS, 32'd4);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after clearing format_err");
  endtask

  // an IDR picture's first record: I_NxN, QP 26, luma pattern 15, every Intra4x4PredMode DC
  function automatic logic [255:0] format_record();
    return idr_record(0, 6'd15);
  endfunction

  // a record of an IDR picture: I_NxN, QP 26, every Intra4x4PredMode DC
  function automatic logic [255:0] idr_record(input int mb, input logic [5:0] cbp);
    logic [255:0] data = '0;
    data[15:0] = 16'(mb);
    data[35] = mb == 0;
    data[41:36] = 6'd26;
    data[47:42] = cbp;
    data[72] = 1'b1;
    data[191:128] = {16{4'd2}};
    return data;
  endfunction

  // write-one-to-clear of format_err swept across the edge at which a format error sets it
  int status_checks = 0;
  int coincidences = 0;
  realtime sys_rise = 0.0;

  always @(posedge sys_clk) sys_rise = $realtime;

  function automatic void status_check_bound();
    status_checks++;
  endfunction

  function automatic void status_coincidence(input logic [2:0] bits);
    coincidences++;
    $display("note: register block sets and clears STATUS bits %b at one edge, cycle %0d", bits, cycle);
  endfunction

  function automatic int clock_phase_ps();
    return int'(($realtime - sys_rise) * 1000.0);
  endfunction

  // The clocks come back to the same alignment after a whole number of both periods (5,002 cycles of clk
  // at 1.021 ns), so a train started at the same phase sees the same edges and the error sets the bit at
  // the same access.
  task automatic wait_phase(input int from_ps, input int to_ps);
    longint start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > 40000) fail($sformatf("no edge of clk %0d to %0d ps after one of sys_clk", from_ps, to_ps));
    end while (clock_phase_ps() < from_ps || clock_phase_ps() > to_ps);
  endtask

  // a core reset and a format error, with STATUS read by every access of a back-to-back train; access
  // write_at writes one to format_err instead. Every step is timed from an edge of clk at a set phase, so
  // that the reset, the beats and the train meet the same edges of both clocks in every repetition.
  task automatic status_train(input int from_ps, input int to_ps, input int write_at,
                              output bit [TRAIN-1:0] reads, output int phase_ps);
    logic [31:0] data;
    wait_phase(from_ps, to_ps);
    phase_ps = clock_phase_ps();
    core_reset_short(1);
    wait_clk(30);
    @(negedge sys_clk);
    reg_write(ADDR_STATUS, 32'd4);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS before a format error");
    reg_lock();
    @(posedge clk);
    #(0.2 * period_ns);
    raw_header = '{1'b1, 1'b0, 1'b0, 1'b1};
    raw_data = '{format_record(), {16{16'h0003}}, {16{16'hFFFF}}, format_record()};
    raw_sent = 1'b0;
    raw_beat = 1'b1;
    @(negedge sys_clk);
    for (int i = 0; i < TRAIN; i++) begin
      access(i == write_at, ADDR_STATUS, i == write_at ? 32'd4 : 32'd0, data, i < TRAIN - 1);
      if ((data & 32'hFFFF_FFFB) !== 32'd0) fail($sformatf("STATUS %h in the sweep", data));
      reads[i] = data[2];
    end
    @(negedge sys_clk);
    reg_unlock();
    if (!raw_sent) fail("sweep: the format error beats were not taken during the train");
    raw_beat = 1'b0;
  endtask

  // each group finds the access at whose edge the bit is set, then writes one at the accesses from the
  // one before it to two after it, each time at the same phase
  task automatic run_status_clear();
    bit [TRAIN-1:0] reads;
    bit expected;
    int phase_ps;
    int set_at;
    int write_at;
    int seen;
    out_stall_pct = 0;
    redo_stall_pct = 0;
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      status_train(500 + 1500 * g, 900 + 1500 * g, -1, reads, phase_ps);
      set_at = -2;
      for (int i = TRAIN - 1; i >= 0; i--) if (reads[i]) set_at = i - 1;
      if (set_at < 1 || set_at > TRAIN - 4)
        fail($sformatf("sweep: format_err set at the edge of access %0d, outside 1 to %0d", set_at, TRAIN - 4));
      for (int i = set_at + 1; i < TRAIN; i++)
        if (!reads[i]) fail($sformatf("sweep: format_err lost at access %0d without a write", i));
      $display("note: sweep group %0d at phase %0d ps: format_err set at the edge of access %0d", g, phase_ps, set_at);

      for (int w = 0; w < SWEEP_WRITES; w++) begin
        write_at = set_at - 1 + w;
        seen = coincidences;
        status_train(phase_ps, phase_ps, write_at, reads, phase_ps);
        if (write_at == set_at && !reads[write_at + 1])
          fail("sweep: format_err cleared by a write in the cycle of the error");
        for (int i = 0; i < TRAIN; i++) begin
          if (i == write_at) continue;
          // value before the edge of access i: set from the edge after set_at, cleared by a later write
          expected = i - 1 >= set_at && !(write_at > set_at && i > write_at);
          if (reads[i] !== expected)
            fail($sformatf("sweep: write at access %0d, set at %0d: STATUS.format_err %b at access %0d, expected %b",
                           write_at, set_at, reads[i], i, expected));
        end
        if (status_checks > 0 && (coincidences - seen != 0) != (write_at == set_at))
          fail($sformatf("sweep: write at access %0d, set at %0d, but the register block saw %0d coincidences",
                         write_at, set_at, coincidences - seen));
      end
    end
    if (status_checks > 0 && coincidences == 0)
      fail("sweep: no event and write-one-to-clear of one STATUS bit at one edge in the register block");
    $display("stats: sweep of %0d groups and %0d writes, %0d at the edge of the error, %s",
             SWEEP_GROUPS, SWEEP_GROUPS * SWEEP_WRITES, SWEEP_GROUPS,
             status_checks > 0 ? $sformatf("%0d coincidences seen in the register block", coincidences)
                               : "no monitor in the register block");
  endtask

  // core resets that cut a macroblock between its blocks, or a snapshot load just after it began
  localparam int CUTS = 16;
  localparam int LOAD_TRIES = 4;
  int cut_picture = 1;
  int cut_loads = 0;
  bit cut_confirmed = 1'b0;
  bit cut_watching = 1'b0;

  function automatic void plan_cut();
    repeat (CUTS + LOAD_TRIES + 1) schedule.push_back(cut_picture);
  endfunction

  // the host writes APPLY during the first load it sees, then counts the loads that follow
  task automatic watch_loads();
    logic [31:0] data;
    bit loading;
    int polls = 0;
    reg_lock();
    do begin
      access(1'b0, ADDR_APPLY, 32'd0, data, 1'b1);
      polls++;
      if (polls > 20000) fail("cut: no load seen at the picture start");
    end while (!data[1]);
    cut_loads = 1;
    access(1'b1, ADDR_APPLY, 32'd1, data, 1'b1);
    access(1'b0, ADDR_APPLY, 32'd0, data, 1'b1);
    cut_confirmed = data[1];
    loading = data[1];
    repeat (100) begin
      access(1'b0, ADDR_APPLY, 32'd0, data, 1'b1);
      if (data[1] && !loading) cut_loads++;
      loading = data[1];
    end
    cfg_req = 1'b0;
    @(negedge sys_clk);
    reg_unlock();
    cut_watching = 1'b0;
  endtask

  // the case's pictures, then the cuts on further copies of one of them
  task automatic run_narrow();
    int first = pictures;
    int index;
    longint headers;
    if (mbs_of(cut_picture) < 2 || version_count[first_version_of[macroblock_key(cut_picture, 0)]] != 1)
      fail($sformatf("cut: picture %0d needs a second macroblock and a first one without blocks", cut_picture));
    if (nal_units[cut_picture] < 2 || pic_mtu[cut_picture] == 3500)
      fail($sformatf("cut: picture %0d needs more than one NAL unit under an MTU below 3500", cut_picture));
    configure();
    quantizer_on = 1'b1;
    quiet_at(first);
    for (int k = 0; k < 4; k++) count_base[k] = 0;
    expect_counters(0, first, "before the cuts");

    // the second macroblock of an IDR picture, cut after each of its luma blocks; every block holds
    // sixteen nonzero levels, and none of it may show in the picture sent after the reset
    for (int k = first; k < first + CUTS; k++) begin
      quiet_at(k);
      raw_header = '{1'b1, 1'b1};
      raw_data = '{idr_record(0, 6'h00), idr_record(1, 6'h2F)};
      for (int b = 0; b <= k; b++) begin
        raw_header.push_back(1'b0);
        raw_data.push_back({16{16'(b + 1)}});
      end
      raw_sent = 1'b0;
      raw_beat = 1'b1;
      while (!raw_sent) @(posedge clk);
      raw_beat = 1'b0;
      wait_clk(30);
      core_reset_short(1);
      resume();
    end

    // a core reset a few cycles after a picture start, while its load of a snapshot with MTU 3500 runs;
    // an APPLY of the picture's own settings during that load must reach the picture as it is sent again
    rewind_at_reset = 1'b1;
    for (int j = 0; j < LOAD_TRIES; j++) begin
      index = first + CUTS + j;
      quiet_at(index);
      reg_write(ADDR_MTU, 32'd3500);
      reg_write(ADDR_PIC_SIZE, pic_size_of(cut_picture));
      reg_write(ADDR_APPLY, 32'd1);
      wait_apply_idle();
      mtu_register = pic_mtu[cut_picture];
      reg_write(ADDR_MTU, pic_mtu[cut_picture]);
      gate_closed[index + 1] = 1'b1;
      cut_watching = 1'b1;
      fork
        watch_loads();
      join_none
      headers = headers_taken;
      pause_index = -1;
      while (headers_taken == headers) @(posedge clk);

      // The core enters reset 2 cycles after it asked for the snapshot (8 cycles after a record without
      // blocks), and the restarted picture asks again 10 cycles later, before the first answer is back
      // (14 to 16 cycles at 979.2 MHz). The delay rests on these latencies of the design.
      wait_clk(5);
      core_reset_short(1);
      wait_core_resync();
      while (cut_watching) @(posedge clk);
      $display("note: load cut %0d: %0d loads, APPLY during the load %b", j, cut_loads, cut_confirmed);
      if (!cut_confirmed) fail("cut: the load ended before the APPLY write");
      if (cut_loads != 2) fail($sformatf("cut: %0d loads seen, the picture sent again after the reset must load once more", cut_loads));
      gate_closed[index + 1] = 1'b0;
    end
    rewind_at_reset = 1'b0;

    // counters from a quiet point on
    index = schedule.size() - 1;
    quiet_at(index);
    configure(index);
    read_counters();
    for (int k = 0; k < 4; k++) count_base[k] = counts[k];
    stale_base = stale_seen;
    pause_index = -1;
    wait_traffic_done();
    expect_counters(index, schedule.size(), "after the cuts");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "") begin
      $display("BENCH FAIL no +test=NAME");
      $fatal(1, "no test");
    end
    case (test_name)
      "stress", "sys_reset", "regs", "status_clear": case_name = "syntax";
      "core_reset": begin
        case_name = "boundary";
        repeat_count = 3;
      end
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("repeat=%d", repeat_count));

    read_config();
    read_beats();
    read_nal();
    read_redo();
    check_case();
    if (test_name == "core_reset") redo_stall_pct = 20;
    if (test_name == "stress") begin
      in_gap_pct = 30;
      out_stall_pct = 50;
    end
    void'($value$plusargs("in_gap_pct=%d", in_gap_pct));
    void'($value$plusargs("out_stall_pct=%d", out_stall_pct));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("redo_stall_pct=%d", redo_stall_pct));
    void'($value$plusargs("short_resets=%d", short_resets));
    gap_state = seeded(seed, 32'h0000_6A09);
    stall_state = seeded(seed, 32'h0000_BB67);
    redo_state = seeded(seed, 32'h0000_3C6E);

    repeat (repeat_count)
      for (int p = 0; p < pictures; p++) schedule.push_back(p);
    if (test_name == "narrow") plan_cut();
    case_loaded = 1'b1;
    schedule_base = new[schedule.size() + 1];
    schedule_base[0] = 0;
    foreach (schedule[i]) schedule_base[i + 1] = schedule_base[i] + mbs_of(schedule[i]);
    header_cycle = new[schedule_base[schedule.size()]];
    foreach (header_cycle[i]) header_cycle[i] = 0;
    gate_closed = new[schedule.size()];
    foreach (gate_closed[i]) gate_closed[i] = 1'b0;
    $display("test %s, case %s: %0d by %0d macroblocks, %0d pictures, MTU %0d, R %0d, gaps %0d%%, stalls %0d%%, seed %0d",
             test_name, case_name, width, height, schedule.size(), mtu, redo_latency, in_gap_pct, out_stall_pct, seed);

    power_up();
    case (test_name)
      "core_reset": run_core_reset();
      "sys_reset": run_sys_reset();
      "regs": begin
        run_regs();
        run_status_clear();
      end
      "status_clear": begin
        configure();
        run_status_clear();
      end
      "narrow": run_narrow();
      default: run_traffic();
    endcase
    pass();
  end

  // overall watchdog
  initial begin
    real limit_ns;
    wait (case_loaded);
    limit_ns = watchdog_cycles() * period_ns;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: %0.0f ns elapsed", limit_ns));
  end

endmodule
