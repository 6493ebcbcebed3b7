--- a/rtl/wezen_ll.v
+++ b/rtl/wezen_ll.v
@@ -197,6 +197,7 @@
     wire [6:0] rxp_credits;
     wire [3:0] rxp_vl;
     wire rxp_good;
+    wire rxp_length_good;
     wire fc_valid;
     wire [3:0] fc_op;
     wire [3:0] fc_vl;
@@ -292,6 +293,7 @@
         .rxp_credits(rxp_credits),
         .rxp_vl(rxp_vl),
         .rxp_good(rxp_good),
+        .rxp_length_good(rxp_length_good),
         .fc_valid(fc_valid),
         .fc_op(fc_op),
         .fc_vl(fc_vl),
@@ -313,6 +315,7 @@
         .rxp_credits(rxp_credits),
         .rxp_vl(rxp_vl),
         .rxp_good(rxp_good),
+        .rxp_length_good(rxp_length_good),
         .fc_valid(fc_live),
         .fc_op(fc_op),
         .fc_vl(fc_vl),
--- a/rtl/wl_rx_core.v
+++ b/rtl/wl_rx_core.v
@@ -20,6 +20,7 @@
     input  wire [6:0]   rxp_credits,
     input  wire [3:0]   rxp_vl,
     input  wire         rxp_good,
+    input  wire         rxp_length_good,
     input  wire         fc_valid,
     input  wire [3:0]   fc_vl,
     input  wire [11:0]  fc_fctbs,
@@ -75,6 +76,7 @@
         .rxp_credits(rxp_credits),
         .rxp_vl(rxp_vl),
         .rxp_good(rxp_good),
+        .rxp_length_good(rxp_length_good),
         .partition_base(partition_base),
         .partition_size(partition_size),
         .queue_valid(queue_valid),
--- a/rtl/wl_rx_crc.v
+++ b/rtl/wl_rx_crc.v
@@ -24,6 +24,7 @@
     output reg  [6:0]   rxp_credits,
     output reg  [3:0]   rxp_vl,
     output reg          rxp_good,
+    output wire         rxp_length_good,
     output reg          vcrc_error,
     output reg          fc_valid,
     output reg  [3:0]   fc_op,
@@ -142,6 +143,9 @@
     wire vcrc_good = (crc_next == ~stage_vcrc);
     wire packet_good = vcrc_good && length_good;
 
+    // LRH length check of the packet at the receive port, valid with its first word
+    assign rxp_length_good = length_good;
+
     always @(posedge clk) begin
         if (stage_valid) begin
             packet_crc <= crc_next;
--- a/rtl/wl_rx_front.v
+++ b/rtl/wl_rx_front.v
@@ -29,6 +29,7 @@
     output wire [6:0]   rxp_credits,
     output wire [3:0]   rxp_vl,
     output wire         rxp_good,
+    output wire         rxp_length_good,
     output wire         fc_valid,
     output wire [3:0]   fc_op,
     output wire [3:0]   fc_vl,
@@ -217,6 +218,7 @@
         .rxp_credits(rxp_credits),
         .rxp_vl(rxp_vl),
         .rxp_good(rxp_good),
+        .rxp_length_good(rxp_length_good),
         .vcrc_error(vcrc_error),
         .fc_valid(fc_valid),
         .fc_op(fc_op),
--- a/rtl/wl_rxbuf_control.v
+++ b/rtl/wl_rxbuf_control.v
@@ -9,6 +9,7 @@
     input  wire [6:0]   rxp_credits,
     input  wire [3:0]   rxp_vl,
     input  wire         rxp_good,
+    input  wire         rxp_length_good,
     input  wire [62:0]  partition_base,
     input  wire [71:0]  partition_size,
     output wire         queue_valid,
@@ -94,6 +95,7 @@
         .rxp_credits(rxp_credits),
         .rxp_vl(rxp_vl),
         .rxp_good(rxp_good),
+        .rxp_length_good(rxp_length_good),
         .base_credit(base_credit),
         .last_credit(last_credit),
         .enabled(enabled),
--- a/rtl/wl_rxbuf_write.v
+++ b/rtl/wl_rxbuf_write.v
@@ -9,6 +9,7 @@
     input  wire [6:0]   rxp_credits,
     input  wire [3:0]   rxp_vl,
     input  wire         rxp_good,
+    input  wire         rxp_length_good,
     input  wire [62:0]  base_credit,
     input  wire [62:0]  last_credit,
     input  wire [8:0]   enabled,
@@ -69,6 +70,10 @@
     wire [8:0] admit_select = {9{fresh_start}} & vl_select & fits;
     wire admit = |admit_select;
     wire refuse = fresh_start & ~|(vl_select & fits);
+
+    // A frame whose LRH length differs from its own is dropped and counted as a VCRC error at
+    // its end, so its refusal is not counted as a drop as well.
+    wire refuse_counted = refuse & rxp_length_good;
     wire body = take & ~rxp_sop & write_open;
     wire finish = body & rxp_eop;
     wire commit = finish & rxp_good;
@@ -193,8 +198,8 @@
         end else begin
             rewind_select <= {9{abandon}} & write_select;
             rewind_credits <= write_reserved;
-            vl15_drop <= refuse & vl_select[8];
-            overflow_drop <= refuse & ~vl_select[8];
+            vl15_drop <= refuse_counted & vl_select[8];
+            overflow_drop <= refuse_counted & ~vl_select[8];
             abr_valid <= finish & ~write_select[8];
             abr_vl <= {|write_select[7:4], |{write_select[7:6], write_select[3:2]},
                        |{write_select[7], write_select[5], write_select[3], write_select[1]}};
