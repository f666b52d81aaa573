diff -ruN a/rtl/vlc_cdc.sv b/rtl/vlc_cdc.sv
--- a/rtl/vlc_cdc.sv
+++ b/rtl/vlc_cdc.sv
@@ -162,7 +162,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       load_done <= 1'b0;
-      mtu <= 12'd1400;
+      mtu <= 12'd1200;
       width_mbs <= 9'd120;
       height_mbs <= 9'd68;
     end else begin
diff -ruN a/rtl/vlc_regs.sv b/rtl/vlc_regs.sv
--- a/rtl/vlc_regs.sv
+++ b/rtl/vlc_regs.sv
@@ -92,7 +92,7 @@
 
   always_ff @(posedge sys_clk) begin
     if (sys_rst) begin
-      mtu <= 12'd1400;
+      mtu <= 12'd1200;
       width_mbs <= 9'd120;
       height_mbs <= 9'd68;
     end else if (write && word == WORD_MTU) begin
