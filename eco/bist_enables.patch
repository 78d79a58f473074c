# Release 1.1.1 functional ECO: the SRAM wrappers hold the BIST write and read enables at 0
# in both test modes, as they hold BIST_EN and BIST_MEN. make applies this patch to a copy of
# the frozen RTL (build folder); rtl/ stays as frozen.
--- a/rtl/sram_1p_256x64.sv
+++ b/rtl/sram_1p_256x64.sv
@@ -18,6 +18,8 @@
   logic men;
   logic bist_en;
   logic bist_men;
+  logic bist_wen;
+  logic bist_ren;
 
   // stop the macro clock while shifting
   clock_gate u_clock_stop (
@@ -33,6 +35,8 @@
 
   // the march covers 512 words, and this macro answers only the lower 256
   assign bist_men = bist.memory_enable & ~bist.address[8] & ~test_mode;
+  assign bist_wen = bist.write_enable & ~test_mode;
+  assign bist_ren = bist.read_enable & ~test_mode;
 
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
@@ -47,8 +51,8 @@
     .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
     .A_BIST_MEN(bist_men),
-    .A_BIST_WEN(bist.write_enable),
-    .A_BIST_REN(bist.read_enable),
+    .A_BIST_WEN(bist_wen),
+    .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist.address[7:0]),
     .A_BIST_DIN({64{bist.data}}),
     .A_BIST_BM({64{1'b1}})
--- a/rtl/sram_1p_512x32.sv
+++ b/rtl/sram_1p_512x32.sv
@@ -18,6 +18,8 @@
   logic men;
   logic bist_en;
   logic bist_men;
+  logic bist_wen;
+  logic bist_ren;
 
   // stop the macro clock while shifting
   clock_gate u_clock_stop (
@@ -31,6 +33,8 @@
   assign men = enable & ~test_mode;
   assign bist_en = bist.enable & ~test_mode;
   assign bist_men = bist.memory_enable & ~test_mode;
+  assign bist_wen = bist.write_enable & ~test_mode;
+  assign bist_ren = bist.read_enable & ~test_mode;
 
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
@@ -45,8 +49,8 @@
     .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
     .A_BIST_MEN(bist_men),
-    .A_BIST_WEN(bist.write_enable),
-    .A_BIST_REN(bist.read_enable),
+    .A_BIST_WEN(bist_wen),
+    .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist.address),
     .A_BIST_DIN({32{bist.data}}),
     .A_BIST_BM({32{1'b1}})
--- a/rtl/sram_2p_512x16.sv
+++ b/rtl/sram_2p_512x16.sv
@@ -21,6 +21,8 @@
   logic read_men;
   logic bist_en;
   logic bist_men;
+  logic bist_wen;
+  logic bist_ren;
 
   // stop the macro clock while shifting
   clock_gate u_clock_stop (
@@ -35,6 +37,8 @@
   assign read_men = read_enable & ~test_mode;
   assign bist_en = bist.enable & ~test_mode;
   assign bist_men = bist.memory_enable & ~test_mode;
+  assign bist_wen = bist.write_enable & ~test_mode;
+  assign bist_ren = bist.read_enable & ~test_mode;
 
   RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
     .A_CLK(macro_clk),
@@ -49,8 +53,8 @@
     .A_BIST_CLK(macro_clk),
     .A_BIST_EN(bist_en),
     .A_BIST_MEN(bist_men),
-    .A_BIST_WEN(bist.write_enable),
-    .A_BIST_REN(bist.read_enable),
+    .A_BIST_WEN(bist_wen),
+    .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist.address),
     .A_BIST_DIN({16{bist.data}}),
     .A_BIST_BM({16{1'b1}}),
