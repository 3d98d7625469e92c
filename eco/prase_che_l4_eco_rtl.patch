--- a/rtl/prase_ahb_slave.sv
+++ b/rtl/prase_ahb_slave.sv
@@ -52,6 +52,7 @@
   localparam logic [2:0] REG_RES0 = 3'd4;
   localparam logic [2:0] REG_RES1 = 3'd5;
   localparam logic [2:0] REG_ERRINFO = 3'd6;
+  localparam logic [2:0] REG_REVISION = 3'd7;
 
   typedef enum logic [2:0] {
     PHASE_IDLE,
@@ -89,7 +90,7 @@
   logic [2:0] address_reg;
 
   assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
-  assign known = ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:2] <= 10'd6;
+  assign known = ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:2] <= 10'd7;
   assign legal = known && ahb_hsize == 3'd2;
   assign address_reg = ahb_haddr[4:2];
 
@@ -258,7 +259,7 @@
     end else if (drop_arrives) begin
       err_tag <= arrived.tag;
       err_cause <= report[58:56];
-      err_count <= err_count + 8'd1;
+      if (err_count != 8'hFF) err_count <= err_count + 8'd1;
     end
   end
 
@@ -274,7 +275,7 @@
       REG_RES0:    read_value = {res_rate, res_offset};
       REG_RES1:    read_value = res1;
       REG_ERRINFO: read_value = {8'd0, err_count, 5'd0, err_cause, err_tag};
-      default:     read_value = '0;
+      REG_REVISION: read_value = 32'd1;
     endcase
   end
 
--- a/rtl/prase_lane.sv
+++ b/rtl/prase_lane.sv
@@ -324,7 +324,7 @@
       decision_bpsk    <= sum_bpsk;
       decision_m_i     <= sum_pass_e ? '0 : sum_z_i[20:0];
       decision_m_q     <= sum_pass_e ? '0 : sum_z_q[20:0];
-      decision_llr     <= sum_pass_e ? {llr_q, llr_i} : '0;
+      decision_llr     <= sum_pass_e && !sum_pilot ? {llr_q, llr_i} : '0;
       decision_square  <= sum_square;
       if (sum_snr) begin
         decision_error_i <= error_of(sum_y_i, swap ? sum_floor_q : sum_floor_p,
