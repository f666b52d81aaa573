`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_HALF = 510;
  localparam int SYS_CLK_HALF = 2500;
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 64;

  logic          clk = 0, sys_clk = 0, rst_n = 0, sys_rst_n = 0;
  logic          scan_en = 0, test_mode = 0;
  logic [16:0]   scan_in = '0;
  wire  [16:0]   scan_out;
  logic          q_valid = 0, q_header = 0, q_redo_ready = 0, m_axis_tready = 1;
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

  always #CLK_HALF clk = ~clk;
  always #SYS_CLK_HALF sys_clk = ~sys_clk;

  int errors = 0;
  int first [string];
  bit released = 0;
  bit core_held = 0, register_held = 0;

  // a control output that is x or z, or not 0 in reset where it must be
  task automatic judge(string name, bit bad);
    string key = {name, released ? " after reset" : " in reset"};
    if (!bad) return;
    if (!first.exists(key)) first[key] = $time;
    errors++;
  endtask

  // sampled just before each rising edge of the domain's clock
  always @(negedge clk) if (released || core_held) begin
    judge("q_ready x", $isunknown(q_ready));
    judge("q_redo_valid x", $isunknown(q_redo_valid));
    judge("m_axis_tvalid x", $isunknown(m_axis_tvalid));
    judge("m_axis_tlast x", $isunknown(m_axis_tlast));
    judge("q_ready, q_redo_valid or m_axis_tvalid not 0",
          !released && {q_ready, q_redo_valid, m_axis_tvalid} !== 3'b000);
  end

  always @(negedge sys_clk) if (released || register_held) begin
    judge("cfg_ack x", $isunknown(cfg_ack));
    judge("cfg_rdata x", $isunknown(cfg_rdata));
    judge("cfg_ack or cfg_rdata not 0", !released && {cfg_ack, cfg_rdata} !== 33'd0);
  end

  initial begin
    // two edges through the synchronizer, then the outputs are held
    repeat (3) @(posedge clk);
    core_held = 1;
    repeat (3) @(posedge sys_clk);
    register_held = 1;
    repeat (RESET_CYCLES) @(posedge sys_clk);
    #(SYS_CLK_HALF / 2);
    rst_n = 1;
    sys_rst_n = 1;
    released = 1;
    repeat (AFTER_CYCLES) @(posedge sys_clk);
    foreach (first[key]) $display("%s, first at %0d ps", key, first[key]);
    $display("data outputs with x after reset: %0d of 113 bits", $countbits({q_redo_replay, q_redo_stream,
             q_redo_slice_mb, q_redo_mb, m_axis_tdata, m_axis_tkeep, m_axis_tdest}, 'x, 'z));
    if (errors) begin
      $error("RESET-X FAIL  %0d samples with a control output x, z or not held", errors);
    end else begin
      $display("RESET-X PASS  control outputs known in reset and for %0d sys_clk cycles after it", AFTER_CYCLES);
    end
    $finish;
  end

endmodule
