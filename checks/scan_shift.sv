`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int HALF = 5;

  logic          clk = 0, sys_clk = 0, rst_n = 1, sys_rst_n = 1;
  logic          scan_en = 1, test_mode = 1;
  logic [16:0]   scan_in = '0;
  wire  [16:0]   scan_out;
  logic          q_valid = 0, q_header = 0, q_redo_ready = 0, m_axis_tready = 0;
  logic [255:0]  q_data = '0;
  logic          cfg_req = 0, cfg_we = 0;
  logic [15:0]   cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  wire           q_ready, q_redo_valid, q_redo_replay, m_axis_tvalid, m_axis_tlast, cfg_ack;
  wire  [3:0]    q_redo_stream, m_axis_tdest;
  wire  [15:0]   q_redo_slice_mb, q_redo_mb;
  wire  [63:0]   m_axis_tdata;
  wire  [7:0]    m_axis_tkeep;
  wire  [31:0]   cfg_rdata;

  babbler_vlc dut (.*);

  int errors [CHAINS];
  int checked [CHAINS];

  // pseudo-random bit k of chain c
  function automatic bit pattern(int c, int k);
    int unsigned x = (k + 1) * 32'h9E3779B1 ^ (c + 1) * 32'h85EBCA77;
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    return x[3];
  endfunction

  // shift every chain of one clock; after m edges chain c shows bit m - LENGTH[c]
  task automatic shift(bit on_sys_clk);
    int longest = 0, edges;
    for (int c = 0; c < CHAINS; c++)
      if (ON_SYS_CLK[c] == on_sys_clk && LENGTH[c] > longest) longest = LENGTH[c];
    edges = 2 * longest + 16;
    for (int m = 0; m <= edges; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (ON_SYS_CLK[c] != on_sys_clk || m >= LENGTH[c] + longest + 16) continue;
        checked[c]++;
        if (m < LENGTH[c] ? !$isunknown(scan_out[c])
                          : scan_out[c] !== (pattern(c, m - LENGTH[c]) ^ INVERT[c])) begin
          if (errors[c] < 5)
            $display("chain %0d edge %0d: scan_out %b, expected %s", c, m, scan_out[c],
                     m < LENGTH[c] ? "x" : ((pattern(c, m - LENGTH[c]) ^ INVERT[c]) ? "1" : "0"));
          errors[c]++;
        end
        scan_in[c] = pattern(c, m);
      end
      if (m == edges) break;
      #HALF;
      if (on_sys_clk) sys_clk = 1; else clk = 1;
      #HALF;
      if (on_sys_clk) sys_clk = 0; else clk = 0;
    end
  endtask

  initial begin
    automatic int failed = 0;
    #HALF;
    shift(0);
    shift(1);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %s  length %4d  %s  %5d edges checked  %0d wrong", c,
               ON_SYS_CLK[c] ? "sys_clk" : "clk    ", LENGTH[c], INVERT[c] ? "inverting" : "upright  ",
               checked[c], errors[c]);
      if (errors[c] || checked[c] < 2 * LENGTH[c]) failed++;
    end
    if (failed) begin
      $error("SCAN FAIL  %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS  %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
