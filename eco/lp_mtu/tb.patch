diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -117,9 +117,35 @@
      - ``+test=status_clear``
      - syntax
      - the write-one-to-clear sweep alone, after the case settings
+   * - mtu_reset_value
+     - ``+test=mtu_reset_value``
+     - mtu_reset
+     - ``MTU`` read in the first cycle after ``sys_rst_n`` ends, at power-up,
+       after other settings and an ``APPLY``, and in test mode
+   * - mtu_core_reset
+     - ``+test=mtu_core_reset``
+     - mtu_reset, pictures 0, 1, 2, 3, 1
+     - ``rst_n`` alone in mid-traffic with no snapshot since ``sys_rst_n``,
+       once from power-up and once after a load whose snapshot a register
+       port reset removed; the next picture is coded at the reset settings
+   * - mtu_core_reset_apply
+     - ``+test=mtu_core_reset_apply``
+     - mtu_reset, pictures 2, 3
+     - ``rst_n`` alone in mid-traffic after an ``APPLY``; the next picture
+       loads the snapshot
+   * - mtu_sys_reset
+     - ``+test=mtu_sys_reset``
+     - mtu_reset, pictures 2, 3
+     - ``sys_rst_n`` alone in mid-traffic after an ``APPLY``; ``MTU`` reads
+       its reset value and the core codes on with its shadow copy
+   * - mtu_both_resets
+     - ``+test=mtu_both_resets``
+     - mtu_reset, pictures 2, 0
+     - both reset pins fall and rise together in mid-traffic after an
+       ``APPLY``; the next picture is coded at the reset settings
 
-The sign-off runs every run but ``status_clear``. It takes at most twelve,
-and ``regs`` ends with the same sweep.
+The sign-off runs every run but ``status_clear`` and the five ``mtu_`` runs.
+It takes at most twelve, and ``regs`` ends with the same sweep.
 
 The cases of the protocol check are pictures of ``boundary``, all 2 x 2 at an
 MTU of 512, with no idle quantizer cycles and notices and re-requests taken
@@ -357,10 +383,10 @@
 during a load writes the same values as the load in progress, so whether that
 load ends with a copy cannot be seen. A load that a picture start asks for
 while the register port is held in reset must end without a copy, and there
-the snapshot differs from the shadow copy. The reset values of the core's
-shadow copy are never used for coding, because every picture start after a
-core reset loads the snapshot, and a picture of 120 x 68 macroblocks is too
-long for the bench.
+the snapshot differs from the shadow copy. The released runs never code with
+the reset values of the core's shadow copy, because every picture start after
+a core reset loads the snapshot there. The ``mtu_`` runs do, with pictures of
+120 x 68 macroblocks whose records carry no blocks.
 An event and a write-one-to-clear of the same ``STATUS`` bit meet in one
 cycle only for ``format_err``, in the sweep, and the sign-off's runs see
 that cycle through the reads alone. The bytes that ``tkeep`` leaves out,
diff -ruN a/tb/babbler_vlc_tb.sv b/tb/babbler_vlc_tb.sv
--- a/tb/babbler_vlc_tb.sv
+++ b/tb/babbler_vlc_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [15:0] ADDR_OVERSIZE_COUNT = 16'h0020;
 
   localparam logic [31:0] ID_VALUE = 32'h4256_4C43;
-  localparam logic [31:0] MTU_RESET = 32'd1400;
+  localparam logic [31:0] MTU_RESET = 32'd1200;
   localparam logic [31:0] PIC_SIZE_RESET = 32'h0044_0078;
   localparam int HISTORY = 64;
   localparam int TRAIN = 24;
@@ -751,6 +751,10 @@
           fail($sformatf("unexpected %s: slice %0d mb %0d", replay ? "re-request" : "notice", slice, mb));
         picture = picture_at(redo_index);
         entry = redo_first[picture] + redo_line;
+        if (slice != redo_slice[entry])
+          fail($sformatf("slice of picture %0d closed %s, before macroblock %0d where redo.hex line %0d closes it before %0d (MTU %0d)",
+                         picture, slice > redo_slice[entry] ? "late" : "early", slice, entry + 1, redo_slice[entry],
+                         pic_mtu[picture]));
         if (replay !== redo_replay[entry] || stream !== redo_stream[entry] || slice != redo_slice[entry] || mb != redo_mb[entry])
           fail($sformatf("q_redo mismatch (redo.hex line %0d, picture %0d): expected %0d %h %04h %04h, got %0d %h %04h %04h",
                          entry + 1, picture, redo_replay[entry], redo_stream[entry], redo_slice[entry], redo_mb[entry],
@@ -948,10 +952,14 @@
       line = nal_first[picture_at(expect_index)] + expect_line;
       for (int i = 0; i < 8; i++) mask[8*i +: 8] = {8{nal_keep[line][i]}};
       if (m_axis_tdest !== nal_dest[line] || m_axis_tlast !== nal_last[line] || m_axis_tkeep !== nal_keep[line]
-          || ((m_axis_tdata ^ nal_data[line]) & mask) != 64'd0)
+          || ((m_axis_tdata ^ nal_data[line]) & mask) != 64'd0) begin
+        if (nal_last[line] && m_axis_tlast === 1'b0)
+          fail($sformatf("NAL unit goes on past its end at nal.hex line %0d (picture %0d, %0d bytes, MTU %0d)",
+                         line + 1, nal_picture[line], nal_unit_bytes[line], unit_mtu));
         fail($sformatf("AXI4-Stream mismatch at nal.hex line %0d (picture %0d): expected dest %h last %b keep %h data %h, got dest %h last %b keep %h data %h",
                        line + 1, nal_picture[line], nal_dest[line], nal_last[line], nal_keep[line], nal_data[line],
                        m_axis_tdest, m_axis_tlast, m_axis_tkeep, m_axis_tdata));
+      end
       expect_line++;
     end
 
@@ -1180,7 +1188,7 @@
   endtask
 
   // resets
-  task automatic core_reset_pulse(input int hold_cycles);
+  task automatic core_reset_pulse(input int hold_cycles, input bit snapshot = 1'b1);
     logic [31:0] data;
     @(posedge clk);
     #(0.29 * period_ns);
@@ -1193,7 +1201,7 @@
     reg_expect(ADDR_ID, ID_VALUE, "ID during core reset");
     reg_expect(ADDR_MTU, mtu_register, "MTU during core reset");
     reg_read(ADDR_APPLY, data);
-    if (data[0] !== 1'b1) fail($sformatf("APPLY during core reset: %h", data));
+    if (data[0] !== snapshot) fail($sformatf("APPLY during core reset: %h", data));
     if (rst_n !== 1'b0) fail("core reset ended early");
     wait_clk(hold_cycles);
     #(0.37 * period_ns);
@@ -1227,7 +1235,7 @@
     sys_reset_leave(hold_cycles);
   endtask
 
-  task automatic sys_reset_enter(input bit load_pending);
+  task automatic sys_reset_enter(input bit load_pending, input logic [15:0] held = ADDR_APPLY);
     #(1.13);
     sys_rst_n = 1'b0;
     sys_resets++;
@@ -1235,11 +1243,11 @@
     repeat (3) @(negedge sys_clk);
     cfg_req = 1'b1;
     cfg_we = 1'b0;
-    cfg_addr = ADDR_APPLY;
+    cfg_addr = held;
     cfg_wdata = 32'd0;
   endtask
 
-  task automatic sys_reset_leave(input int hold_cycles);
+  task automatic sys_reset_leave(input int hold_cycles, input logic [15:0] held = ADDR_APPLY);
     repeat (hold_cycles) @(negedge sys_clk);
     #(1.71);
     sys_rst_n = 1'b1;
@@ -1253,7 +1261,7 @@
     if (cfg_ack !== 1'b0) fail("cfg_ack before the register port left reset");
     @(negedge sys_clk);
     if (cfg_ack !== 1'b1) fail("no cfg_ack to the access in the first cycle after register port reset");
-    if (cfg_rdata !== 32'd0) fail($sformatf("APPLY after register port reset: expected 00000000, got %h", cfg_rdata));
+    first_read_check(held, "after register port reset");
     cfg_req = 1'b0;
     @(negedge sys_clk);
     reg_expect(ADDR_ID, ID_VALUE, "ID after register port reset");
@@ -1262,6 +1270,13 @@
     reg_expect(ADDR_APPLY, 32'd0, "APPLY after register port reset");
   endtask
 
+  task automatic first_read_check(input logic [15:0] held, input string what);
+    if (held == ADDR_MTU && cfg_rdata !== MTU_RESET)
+      fail($sformatf("MTU in the first cycle %s: expected %h, got %h", what, MTU_RESET, cfg_rdata));
+    if (held != ADDR_MTU && cfg_rdata !== 32'd0)
+      fail($sformatf("APPLY after register port reset: expected 00000000, got %h", cfg_rdata));
+  endtask
+
   task automatic power_up();
     #(7.9);
     sys_rst_n = 1'b1;
@@ -1560,7 +1575,7 @@
   endtask
 
   // register port reset in test mode, with a read held across its end
-  task automatic sys_reset_direct();
+  task automatic sys_reset_direct(input logic [15:0] held = ADDR_APPLY);
     reg_lock();
     @(negedge sys_clk);
     #(1.13);
@@ -1570,7 +1585,7 @@
     @(negedge sys_clk);
     cfg_req = 1'b1;
     cfg_we = 1'b0;
-    cfg_addr = ADDR_APPLY;
+    cfg_addr = held;
     cfg_wdata = 32'd0;
     repeat (3) @(negedge sys_clk);
     #(1.71);
@@ -1578,7 +1593,7 @@
     // the pin acts directly, so the first rising edge after it rises already sees the request
     @(negedge sys_clk);
     if (cfg_ack !== 1'b1) fail("no cfg_ack on the first edge after the register port reset in test mode");
-    if (cfg_rdata !== 32'd0) fail($sformatf("APPLY after register port reset: expected 00000000, got %h", cfg_rdata));
+    first_read_check(held, "after register port reset in test mode");
     cfg_req = 1'b0;
     @(negedge sys_clk);
     reg_unlock();
@@ -2111,6 +2126,192 @@
     expect_counters(index, schedule.size(), "after the cuts");
   endtask
 
+  // Pictures 0 and 1 of the case are coded at the reset settings of the shadow copy (PIC_SIZE_RESET and
+  // MTU_RESET), pictures 2 and 3 at the settings of an APPLY.
+  function automatic bit mtu_run();
+    return test_name inside {"mtu_reset_value", "mtu_core_reset", "mtu_core_reset_apply", "mtu_sys_reset",
+                             "mtu_both_resets"};
+  endfunction
+
+  function automatic void plan_mtu();
+    int order[$];
+    case (test_name)
+      "mtu_core_reset": order = '{0, 1, 2, 3, 1};
+      "mtu_both_resets": order = '{2, 0};
+      default: order = '{2, 3};
+    endcase
+    schedule.delete();
+    foreach (order[i]) schedule.push_back(order[i]);
+  endfunction
+
+  task automatic check_mtu_case();
+    if (pictures != 4) fail("mtu: the case needs four pictures");
+    for (int p = 0; p < 2; p++)
+      if (pic_size_of(p) != PIC_SIZE_RESET || pic_mtu[p] != MTU_RESET)
+        fail($sformatf("mtu: picture %0d is not at the reset settings", p));
+    for (int p = 2; p < 4; p++)
+      if (pic_mtu[p] == MTU_RESET || !same_settings(p, 2))
+        fail($sformatf("mtu: picture %0d is not at the settings of picture 2 or has the reset MTU", p));
+  endtask
+
+  // the third NAL unit or a later one of schedule picture index is on its way out
+  task automatic wait_mid_traffic(input int index);
+    longint base = units_out;
+    while (!(units_out >= base + 2 && in_packet)) begin
+      @(posedge clk);
+      if (units_out >= base + nal_units[picture_at(index)]) fail("mtu: no NAL unit open after the second one");
+    end
+  endtask
+
+  // The quantizer waits at the first record of schedule picture index after a core reset. The picture
+  // start that ends the resynchronization lies behind that gate, so quiet_at cannot be used.
+  task automatic stop_after_reset(input int index);
+    longint start = cycle;
+    pause_index = index;
+    while (!(at_gate && send_index == index && !core_hold && rst_n && q_redo_valid !== 1'b1 && !in_packet)) begin
+      @(posedge clk);
+      if (cycle - start > 200000) fail("mtu: the quantizer did not reach the next picture after the reset");
+    end
+    wait_clk(200);
+    @(negedge sys_clk);
+  endtask
+
+  task automatic take_count_base();
+    read_counters();
+    if (counts[4] !== 32'd0) fail($sformatf("STATUS %h at a quiet point", counts[4]));
+    for (int k = 0; k < 4; k++) count_base[k] = counts[k];
+    stale_base = stale_seen;
+  endtask
+
+  task automatic finish_mtu(input int from, input string what);
+    wait_traffic_done();
+    expect_counters(from, schedule.size(), what);
+    reg_expect(ADDR_MTU, mtu_register, "MTU at the end");
+  endtask
+
+  // MTU read in the first cycle after sys_rst_n ends: at power-up, after a reset alone that follows other
+  // settings and an APPLY, and in test mode
+  task automatic run_mtu_reset_value();
+    repeat (3) @(negedge sys_clk);
+    cfg_req = 1'b1;
+    cfg_we = 1'b0;
+    cfg_addr = ADDR_MTU;
+    cfg_wdata = 32'd0;
+    sys_reset_leave(2, ADDR_MTU);
+    #(4.45);
+    rst_n = 1'b1;
+    while (!(core_live && sys_live)) @(negedge sys_clk);
+    @(negedge sys_clk);
+    regs_reset_values();
+
+    reg_write(ADDR_MTU, 32'd3500);
+    reg_write(ADDR_PIC_SIZE, 32'h0009_0007);
+    reg_write(ADDR_APPLY, 32'd1);
+    reg_expect(ADDR_MTU, 32'd3500, "MTU before the register port reset");
+    reg_expect(ADDR_APPLY, 32'd1, "APPLY before the register port reset");
+    @(negedge sys_clk);
+    sys_reset_enter(1'b0, ADDR_MTU);
+    sys_reset_leave(6, ADDR_MTU);
+
+    reg_write(ADDR_MTU, 32'd700);
+    reg_write(ADDR_APPLY, 32'd1);
+    test_mode = 1'b1;
+    sys_reset_direct(ADDR_MTU);
+  endtask
+
+  // rst_n alone in mid-traffic with no snapshot since sys_rst_n, twice: first with the shadow copy at its
+  // reset value since power-up, then with the shadow copy loaded from a snapshot that a register port
+  // reset has removed since; each time the next picture is coded at the reset settings
+  task automatic run_mtu_core_reset();
+    mtu_register = MTU_RESET;
+    reg_expect(ADDR_APPLY, 32'd0, "APPLY before the first picture");
+    pause_index = 1;
+    quantizer_on = 1'b1;
+    wait_mid_traffic(0);
+    core_reset_pulse(7, 1'b0);
+    stop_after_reset(1);
+    take_count_base();
+    reg_expect(ADDR_APPLY, 32'd0, "APPLY after the core reset");
+    pause_index = 2;
+    wait_core_resync();
+    quiet_at(2);
+    expect_counters(1, 2, "after a core reset without a snapshot");
+
+    configure(2);
+    pause_index = 3;
+    quiet_at(3);
+    sys_reset_enter(1'b0, ADDR_MTU);
+    sys_reset_leave(4, ADDR_MTU);
+    mtu_register = MTU_RESET;
+    pause_index = 4;
+    wait_mid_traffic(3);
+    core_reset_pulse(7, 1'b0);
+    stop_after_reset(4);
+    take_count_base();
+    resume();
+    finish_mtu(4, "after a core reset that followed a load and a register port reset");
+  endtask
+
+  // rst_n alone in mid-traffic after an APPLY: picture 3 loads the snapshot
+  task automatic run_mtu_core_reset_apply();
+    configure();
+    pause_index = 1;
+    quantizer_on = 1'b1;
+    wait_mid_traffic(0);
+    core_reset_pulse(7);
+    stop_after_reset(1);
+    take_count_base();
+    reg_expect(ADDR_APPLY, 32'd1, "APPLY after the core reset");
+    resume();
+    finish_mtu(1, "after a core reset with a snapshot");
+  endtask
+
+  // sys_rst_n alone in mid-traffic after an APPLY: the register reads the reset value, and the core
+  // codes the rest of picture 2 and picture 3, which finds no snapshot, with its shadow copy
+  task automatic run_mtu_sys_reset();
+    configure();
+    pause_index = 1;
+    quantizer_on = 1'b1;
+    wait_mid_traffic(0);
+    @(negedge sys_clk);
+    sys_reset_enter(1'b0, ADDR_MTU);
+    sys_reset_leave(6, ADDR_MTU);
+    mtu_register = MTU_RESET;
+    quiet_at(1);
+    take_count_base();
+    pause_index = -1;
+    finish_mtu(1, "after a register port reset");
+    reg_expect(ADDR_APPLY, 32'd0, "APPLY at the end");
+  endtask
+
+  // both pins fall and rise at one moment in mid-traffic after an APPLY: the snapshot is gone, so
+  // picture 0 is coded at the reset settings of the shadow copy
+  task automatic run_mtu_both_resets();
+    configure();
+    pause_index = 1;
+    quantizer_on = 1'b1;
+    wait_mid_traffic(0);
+    fork
+      begin
+        @(negedge sys_rst_n);
+        rst_n = 1'b0;
+        core_resets++;
+        $display("note: core reset %0d with the register port reset at cycle %0d", core_resets, cycle);
+        @(posedge sys_rst_n);
+        rst_n = 1'b1;
+      end
+    join_none
+    @(negedge sys_clk);
+    sys_reset_enter(1'b0, ADDR_MTU);
+    sys_reset_leave(6, ADDR_MTU);
+    mtu_register = MTU_RESET;
+    stop_after_reset(1);
+    take_count_base();
+    resume();
+    finish_mtu(1, "after both resets");
+    reg_expect(ADDR_APPLY, 32'd0, "APPLY at the end");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     if (test_name == "") begin
@@ -2119,6 +2320,8 @@
     end
     case (test_name)
       "stress", "sys_reset", "regs", "status_clear": case_name = "syntax";
+      "mtu_reset_value", "mtu_core_reset", "mtu_core_reset_apply", "mtu_sys_reset", "mtu_both_resets":
+        case_name = "mtu_reset";
       "core_reset": begin
         case_name = "boundary";
         repeat_count = 3;
@@ -2151,6 +2354,10 @@
     repeat (repeat_count)
       for (int p = 0; p < pictures; p++) schedule.push_back(p);
     if (test_name == "narrow") plan_cut();
+    if (mtu_run()) begin
+      check_mtu_case();
+      plan_mtu();
+    end
     case_loaded = 1'b1;
     schedule_base = new[schedule.size() + 1];
     schedule_base[0] = 0;
@@ -2162,7 +2369,7 @@
     $display("test %s, case %s: %0d by %0d macroblocks, %0d pictures, MTU %0d, R %0d, gaps %0d%%, stalls %0d%%, seed %0d",
              test_name, case_name, width, height, schedule.size(), mtu, redo_latency, in_gap_pct, out_stall_pct, seed);
 
-    power_up();
+    if (test_name != "mtu_reset_value") power_up();
     case (test_name)
       "core_reset": run_core_reset();
       "sys_reset": run_sys_reset();
@@ -2175,6 +2382,11 @@
         run_status_clear();
       end
       "narrow": run_narrow();
+      "mtu_reset_value": run_mtu_reset_value();
+      "mtu_core_reset": run_mtu_core_reset();
+      "mtu_core_reset_apply": run_mtu_core_reset_apply();
+      "mtu_sys_reset": run_mtu_sys_reset();
+      "mtu_both_resets": run_mtu_both_resets();
       default: run_traffic();
     endcase
     pass();
