`timescale 1ns/1ps

module access_count;

  localparam int LANES = 6;
  localparam int BANKS = 2 * LANES;
  localparam int CONTEXTS = 3;
  localparam int SLICE_BUFFERS = 4;
  localparam int HEADERS = 2;
  localparam int MEMORIES = BANKS + CONTEXTS + SLICE_BUFFERS + HEADERS;

  logic [MEMORIES-1:0] enable;
  string memory_name[MEMORIES];
  longint enabled[MEMORIES];
  longint cycles = 0;
  bit released = 1'b0;

  // chip enables
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank_set = 0; bank_set < 2; bank_set++) begin : g_set
      assign enable[2 * lane + bank_set] = babbler_vlc_tb.dut.g_lane[lane].g_set[bank_set].u_bank.ce;
      initial memory_name[2 * lane + bank_set] = $sformatf("g_lane[%0d].g_set[%0d].u_bank", lane, bank_set);
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    assign enable[BANKS + index] = babbler_vlc_tb.dut.g_ctx[index].u_ctx_mem.ce;
    initial memory_name[BANKS + index] = $sformatf("g_ctx[%0d].u_ctx_mem", index);
  end

  for (genvar index = 0; index < SLICE_BUFFERS; index++) begin : g_slice_buffer
    assign enable[BANKS + CONTEXTS + index] = babbler_vlc_tb.dut.g_sb[index].u_sb_mem.ce;
    initial memory_name[BANKS + CONTEXTS + index] = $sformatf("g_sb[%0d].u_sb_mem", index);
  end

  for (genvar index = 0; index < HEADERS; index++) begin : g_header
    assign enable[BANKS + CONTEXTS + SLICE_BUFFERS + index] = babbler_vlc_tb.dut.g_hdr[index].u_hdr_mem.ce;
    initial memory_name[BANKS + CONTEXTS + SLICE_BUFFERS + index] = $sformatf("g_hdr[%0d].u_hdr_mem", index);
  end

  initial begin
    foreach (enabled[memory]) enabled[memory] = 0;
    if (babbler_vlc_tb.dut.LANES != LANES)
      $fatal(1, "access count: the block has %0d lanes, the count %0d", babbler_vlc_tb.dut.LANES, LANES);
  end

  // cycles from the first edge with rst_n high
  always @(posedge babbler_vlc_tb.dut.clk) begin
    if (babbler_vlc_tb.dut.rst_n === 1'b1) released = 1'b1;
    if (released) begin
      cycles++;
      for (int memory = 0; memory < MEMORIES; memory++)
        if (enable[memory] === 1'b1) enabled[memory]++;
    end
  end

  final begin
    longint total;
    total = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("ACCESS %s %0d of %0d", memory_name[memory], enabled[memory], cycles);
      total += enabled[memory];
    end
    $display("ACCESS total %0d of %0d", total, cycles * MEMORIES);
  end

endmodule
