module vlc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_synced;

  // the scan flops of the kit have no reset pin, so both stages are plain
  // flops and the reset needs a running clock to assert and to release
  vlc_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (rst_synced)
  );

  // pins act directly in test mode
  assign rst = test_mode ? ~rst_n : rst_synced;

endmodule
