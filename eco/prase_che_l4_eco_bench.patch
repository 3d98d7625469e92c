--- a/tb/prase_che_bench.svh
+++ b/tb/prase_che_bench.svh
@@ -44,6 +44,7 @@
   localparam logic [11:0] REG_RES0 = 12'h010;
   localparam logic [11:0] REG_RES1 = 12'h014;
   localparam logic [11:0] REG_ERRINFO = 12'h018;
+  localparam logic [11:0] REG_REVISION = 12'h01C;
   localparam logic [31:0] ID_VALUE = 32'h5043_4845;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0020;
 
@@ -256,7 +257,7 @@
     string dir;
     logic [31:0] counts [5];
     if (case_loaded[id]) return 1;
-    dir = {"tests/cases/", case_names[id], "/"};
+    dir = {"build/prase_che_l4_eco/cases/", case_names[id], "/"};
     if (!read_hex({dir, "count.hex"}, 0, 0)) return 0;
     if (load_buf.size() != 5) begin
       mismatch($sformatf("%scount.hex has %0d lines, not 5", dir, load_buf.size()));
--- a/tb/prase_che_runs.svh
+++ b/tb/prase_che_runs.svh
@@ -401,7 +401,7 @@
     int k;
     int kb;
     int kn;
-    logic [11:0] unmapped [16] = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h3FC, 12'h7FC, 12'h800, 12'hFFC,
+    logic [11:0] unmapped [15] = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h3FC, 12'h7FC, 12'h800, 12'hFFC,
                                    12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00E, 12'h013};
     logic [2:0] sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
     logic [31:0] ctrl_values [6] = '{32'hF, 32'h5, 32'hA, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0};
@@ -416,6 +416,7 @@
     reg_expect(REG_RES0, 32'h0, '1, "RES0 reset");
     reg_expect(REG_RES1, 32'h0, '1, "RES1 reset");
     reg_expect(REG_ERRINFO, 32'h0, '1, "ERRINFO reset");
+    reg_expect(REG_REVISION, 32'h1, '1, "REVISION");
     if (ahb_irq !== 1'b0) mismatch("ahb_irq high after reset");
 
     step("CTRL holds its four enables, other bits read 0");
@@ -430,9 +431,11 @@
     reg_write(REG_RES0, '1);
     reg_write(REG_RES1, '1);
     reg_write(REG_ERRINFO, '1);
+    reg_write(REG_REVISION, '1);
     reg_expect(REG_RES0, 32'h0, '1, "RES0 after a write");
     reg_expect(REG_RES1, 32'h0, '1, "RES1 after a write");
     reg_expect(REG_ERRINFO, 32'h0, '1, "ERRINFO after a write");
+    reg_expect(REG_REVISION, 32'h1, '1, "REVISION after a write");
     reg_write(REG_STATUS, '1);
     reg_expect(REG_STATUS, STATUS_RESET, '1, "STATUS after writing ones");
 
