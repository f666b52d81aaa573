`timescale 1ns/1ps

module gate_check;

  localparam int LANES = 6;
  localparam int BANKS = 2 * LANES;
  localparam int CONTEXTS = 3;
  localparam int SLICE_BUFFERS = 4;
  localparam int HEADERS = 2;
  localparam int MEMORIES = BANKS + CONTEXTS + SLICE_BUFFERS + HEADERS;

  logic [MEMORIES-1:0] enable;
  logic [MEMORIES-1:0] gated;
  string memory_name[MEMORIES];
  longint enabled[MEMORIES];
  longint edges[MEMORIES];
  longint cycles = 0;
  bit counting = 1'b0;

  // chip enables and the SRAM clocks behind the gates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank_set = 0; bank_set < 2; bank_set++) begin : g_set
      assign enable[2 * lane + bank_set] = babbler_vlc_tb.dut.g_lane[lane].g_set[bank_set].u_bank.ce;
      assign gated[2 * lane + bank_set] = babbler_vlc_tb.dut.g_lane[lane].g_set[bank_set].u_bank.macro_clk;
      initial memory_name[2 * lane + bank_set] = $sformatf("g_lane[%0d].g_set[%0d].u_bank", lane, bank_set);
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    assign enable[BANKS + index] = babbler_vlc_tb.dut.g_ctx[index].u_ctx_mem.ce;
    assign gated[BANKS + index] = babbler_vlc_tb.dut.g_ctx[index].u_ctx_mem.macro_clk;
    initial memory_name[BANKS + index] = $sformatf("g_ctx[%0d].u_ctx_mem", index);
  end

  for (genvar index = 0; index < SLICE_BUFFERS; index++) begin : g_slice_buffer
    assign enable[BANKS + CONTEXTS + index] = babbler_vlc_tb.dut.g_sb[index].u_sb_mem.ce;
    assign gated[BANKS + CONTEXTS + index] = babbler_vlc_tb.dut.g_sb[index].u_sb_mem.macro_clk;
    initial memory_name[BANKS + CONTEXTS + index] = $sformatf("g_sb[%0d].u_sb_mem", index);
  end

  for (genvar index = 0; index < HEADERS; index++) begin : g_header
    assign enable[BANKS + CONTEXTS + SLICE_BUFFERS + index] = babbler_vlc_tb.dut.g_hdr[index].u_hdr_mem.ce;
    assign gated[BANKS + CONTEXTS + SLICE_BUFFERS + index] = babbler_vlc_tb.dut.g_hdr[index].u_hdr_mem.macro_clk;
    initial memory_name[BANKS + CONTEXTS + SLICE_BUFFERS + index] = $sformatf("g_hdr[%0d].u_hdr_mem", index);
  end

  initial begin
    foreach (enabled[memory]) begin
      enabled[memory] = 0;
      edges[memory] = 0;
    end
    if (babbler_vlc_tb.dut.LANES != LANES)
      $fatal(1, "gate check: the block has %0d lanes, the check %0d", babbler_vlc_tb.dut.LANES, LANES);
  end

  // Counting starts on a falling edge after reset, so that the clk edges and the SRAM clock edges
  // counted are the same ones.
  always @(negedge babbler_vlc_tb.dut.clk)
    if (babbler_vlc_tb.dut.rst_n === 1'b1) counting <= 1'b1;

  always @(posedge babbler_vlc_tb.dut.clk) begin
    if (counting) begin
      cycles++;
      for (int memory = 0; memory < MEMORIES; memory++)
        if (enable[memory] === 1'b1) enabled[memory]++;
    end
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_edges
    always @(posedge gated[memory])
      if (counting) edges[memory]++;
  end

  // every SRAM clock edge on a cycle with ce, and on no other
  final begin
    int failed;
    failed = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (edges[memory] != enabled[memory]) begin
        $display("GATE FAIL %s: %0d clock edges, %0d cycles with ce, of %0d", memory_name[memory], edges[memory],
                 enabled[memory], cycles);
        failed++;
      end
    end
    if (failed == 0)
      $display("GATE PASS %0d SRAM clocks, edges equal to cycles with ce (at most %0d of %0d)", MEMORIES,
               enabled.max()[0], cycles);
  end

endmodule
