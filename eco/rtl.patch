diff -ru a/rtl/rvq_sram_1p_256x64.sv b/rtl/rvq_sram_1p_256x64.sv
--- a/rtl/rvq_sram_1p_256x64.sv
+++ b/rtl/rvq_sram_1p_256x64.sv
@@ -9,6 +9,12 @@
 );
 
   logic gated_clk;
+  logic enable_pin;
+  logic write_pin;
+
+  // the enables are scan flops, so both macro enables are held off while scan_en is 1
+  assign enable_pin = enable & ~scan_en;
+  assign write_pin = write_enable & ~scan_en;
 
   rvq_clock_gate u_clock_gate (
     .clk(clk),
@@ -19,8 +25,8 @@
 
   fakeram_256x64 u_ram (
     .clk(gated_clk),
-    .ce_in(enable),
-    .we_in(write_enable),
+    .ce_in(enable_pin),
+    .we_in(write_pin),
     .addr_in(address),
     .wd_in(write_data),
     .rd_out(read_data)
diff -ru a/rtl/rvq_sram_2p_128x64.sv b/rtl/rvq_sram_2p_128x64.sv
--- a/rtl/rvq_sram_2p_128x64.sv
+++ b/rtl/rvq_sram_2p_128x64.sv
@@ -11,9 +11,11 @@
 
   logic read_clk;
   logic write_clk;
+  logic read_pin;
   logic write_pin;
 
-  // shift can leave write_enable high, so the macro write pin is held off while scan_en is 1
+  // shift can leave either enable high, so both macro enables are held off while scan_en is 1
+  assign read_pin = read_enable & ~scan_en;
   assign write_pin = write_enable & ~scan_en;
 
   rvq_clock_gate u_read_gate (
@@ -33,7 +35,7 @@
   fakeregfile_128x64 u_macro (
     .rdata_out(read_data),
     .raddr_in(read_address),
-    .ren_in(read_enable),
+    .ren_in(read_pin),
     .rclk(read_clk),
     .waddr_in(write_address),
     .wen_in(write_pin),
