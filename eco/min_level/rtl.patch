diff -ruN a/rtl/foc.sv b/rtl/foc.sv
--- a/rtl/foc.sv
+++ b/rtl/foc.sv
@@ -385,6 +385,7 @@
     // OFFSET ESTIMATOR
     logic [3:0]  cfg_est_shift;
     logic [7:0]  cfg_loop_gain;
+    logic [15:0] cfg_min_level;
     logic        tbl_req;
     logic        tbl_we;
     logic [6:0]  tbl_ue;
@@ -396,6 +397,7 @@
     logic        err_ls_spacing;
     logic        slot_rejected;
     logic        slot_update_done;
+    logic        ue_weak;
 
     foc_estimator u_estimator (
         .core_clk         (core_clk),
@@ -407,6 +409,7 @@
         .ls_skid_rst      (ls_skid_rst),
         .cfg_est_shift    (cfg_est_shift),
         .cfg_loop_gain    (cfg_loop_gain),
+        .cfg_min_level    (cfg_min_level),
         .ofs_lock_req     (ofs_lock_req),
         .ofs_lock_grant   (ofs_lock_grant),
         .ofs_rd_req       (ofs_rd_req),
@@ -423,7 +426,8 @@
         .err_ls_overflow  (err_ls_overflow),
         .err_ls_spacing   (err_ls_spacing),
         .slot_rejected    (slot_rejected),
-        .slot_update_done (slot_update_done)
+        .slot_update_done (slot_update_done),
+        .ue_weak          (ue_weak)
     );
 
     // RING NODE
@@ -493,11 +497,13 @@
         .tbl_rdata         (tbl_rdata),
         .cfg_est_shift     (cfg_est_shift),
         .cfg_loop_gain     (cfg_loop_gain),
+        .cfg_min_level     (cfg_min_level),
         .err_ls_mismatch   (err_ls_mismatch),
         .err_ls_overflow   (err_ls_overflow),
         .err_ls_spacing    (err_ls_spacing),
         .slot_rejected     (slot_rejected),
         .slot_update_done  (slot_update_done),
+        .ue_weak           (ue_weak),
         .err_desc          (err_desc),
         .err_desc_overflow (err_desc_overflow)
     );
diff -ruN a/rtl/foc_cordic_vector.sv b/rtl/foc_cordic_vector.sv
--- a/rtl/foc_cordic_vector.sv
+++ b/rtl/foc_cordic_vector.sv
@@ -6,7 +6,8 @@
     input  logic signed [23:0] x_in,
     input  logic signed [23:0] y_in,
     output logic               done,             // one cycle, angle valid until the next start
-    output logic signed [15:0] angle
+    output logic signed [15:0] angle,
+    output logic        [15:0] magnitude         // K |(x_in, y_in)| / 512, valid with angle
 );
 
     localparam logic signed [20:0] QUARTER = 21'sd262144;
@@ -105,6 +106,10 @@
         end
     end
 
+    // MAGNITUDE
+    // x is positive once settled and below 2^25, so its bits 24:9 hold the scaled magnitude.
+    assign magnitude = x[24:9];
+
     // ROUNDING
     always_ff @(posedge clk) begin
         if (settled)
diff -ruN a/rtl/foc_estimator.sv b/rtl/foc_estimator.sv
--- a/rtl/foc_estimator.sv
+++ b/rtl/foc_estimator.sv
@@ -11,6 +11,7 @@
 
     input  logic [3:0]  cfg_est_shift,
     input  logic [7:0]  cfg_loop_gain,
+    input  logic [15:0] cfg_min_level,
 
     input  logic        ofs_lock_req,
     output logic        ofs_lock_grant,
@@ -30,7 +31,8 @@
     output logic        err_ls_overflow,
     output logic        err_ls_spacing,
     output logic        slot_rejected,
-    output logic        slot_update_done
+    output logic        slot_update_done,
+    output logic        ue_weak
 );
 
     // CLOCK GATE
@@ -188,6 +190,7 @@
         .clk            (clk),
         .rst            (core_rst),
         .loop_gain      (cfg_loop_gain),
+        .min_level      (cfg_min_level),
         .pass_start     (pass_start),
         .reject         (reject_mismatch || reject_overflow || reject_spacing),
         .spacing        (spacing),
@@ -199,7 +202,8 @@
         .table_ue       (pass_ue),
         .table_tracked  (pass_tracked),
         .pass_active    (pass_active),
-        .pass_finish    (pass_finish)
+        .pass_finish    (pass_finish),
+        .ue_weak        (ue_weak)
     );
 
     // OFFSET TABLE
diff -ruN a/rtl/foc_regfile.sv b/rtl/foc_regfile.sv
--- a/rtl/foc_regfile.sv
+++ b/rtl/foc_regfile.sv
@@ -19,12 +19,14 @@
 
     output logic [3:0]  cfg_est_shift,
     output logic [7:0]  cfg_loop_gain,
+    output logic [15:0] cfg_min_level,
 
     input  logic        err_ls_mismatch,
     input  logic        err_ls_overflow,
     input  logic        err_ls_spacing,
     input  logic        slot_rejected,
     input  logic        slot_update_done,
+    input  logic        ue_weak,
     input  logic        err_desc,
     input  logic        err_desc_overflow
 );
@@ -35,6 +37,8 @@
     localparam logic [7:0]  ADDR_STATUS       = 8'h03;
     localparam logic [7:0]  ADDR_REJECT_COUNT = 8'h04;
     localparam logic [7:0]  ADDR_UPDATE_COUNT = 8'h05;
+    localparam logic [7:0]  ADDR_MIN_LEVEL    = 8'h08;
+    localparam logic [7:0]  ADDR_WEAK_COUNT   = 8'h09;
     localparam logic [15:0] BLOCK_ID          = 16'hF0C1;
 
     // ACCESS DECODE
@@ -49,11 +53,14 @@
         if (rst) begin
             cfg_est_shift <= 4'd8;
             cfg_loop_gain <= 8'd64;
+            cfg_min_level <= 16'd0;
         end else if (local_write) begin
             if (reg_addr == ADDR_EST_SHIFT)
                 cfg_est_shift <= reg_wdata[3:0];
             if (reg_addr == ADDR_LOOP_GAIN)
                 cfg_loop_gain <= reg_wdata[7:0];
+            if (reg_addr == ADDR_MIN_LEVEL)
+                cfg_min_level <= reg_wdata;
         end
     end
 
@@ -76,16 +83,20 @@
     // COUNTERS
     logic [15:0] reject_count;
     logic [15:0] update_count;
+    logic [15:0] weak_count;
 
     always_ff @(posedge clk) begin
         if (rst) begin
             reject_count <= 16'd0;
             update_count <= 16'd0;
+            weak_count   <= 16'd0;
         end else begin
             if (slot_rejected && reject_count != 16'hFFFF)
                 reject_count <= reject_count + 16'd1;
             if (slot_update_done)
                 update_count <= update_count + 16'd1;
+            if (ue_weak && weak_count != 16'hFFFF)
+                weak_count <= weak_count + 16'd1;
         end
     end
 
@@ -118,6 +129,8 @@
             ADDR_STATUS:       local_rdata = {11'd0, status};
             ADDR_REJECT_COUNT: local_rdata = reject_count;
             ADDR_UPDATE_COUNT: local_rdata = update_count;
+            ADDR_MIN_LEVEL:    local_rdata = cfg_min_level;
+            ADDR_WEAK_COUNT:   local_rdata = weak_count;
             default:           local_rdata = 16'd0;
         endcase
     end
diff -ruN a/rtl/foc_slot_update.sv b/rtl/foc_slot_update.sv
--- a/rtl/foc_slot_update.sv
+++ b/rtl/foc_slot_update.sv
@@ -3,6 +3,7 @@
     input  logic         clk,
     input  logic         rst,
     input  logic [7:0]   loop_gain,
+    input  logic [15:0]  min_level,
 
     input  logic         pass_start,
     input  logic         reject,
@@ -17,7 +18,8 @@
     output logic [15:0]  table_tracked,
 
     output logic         pass_active,
-    output logic         pass_finish         // last cycle of the pass
+    output logic         pass_finish,        // last cycle of the pass
+    output logic         ue_weak             // one cycle for each UE that the level gate skips
 );
 
     localparam logic [3:0] IDLE   = 4'd0;
@@ -65,23 +67,46 @@
         end
     end
 
+    // LEVEL
+    // MIN_LEVEL is taken with the reciprocal, so a write during a pass applies from the next one.
+    logic [15:0] level;
+
+    always_ff @(posedge clk) begin
+        if (state == IDLE)
+            level <= min_level;
+    end
+
     // ANGLE
     logic               cordic_start;
     logic               cordic_done;
     logic signed [15:0] angle;
+    logic        [15:0] magnitude;
 
     assign cordic_start = state == LOAD && !reject && !table_sum_zero;
 
     foc_cordic_vector u_cordic (
-        .clk   (clk),
-        .rst   (rst),
-        .start (cordic_start),
-        .x_in  (table_data[63:40]),
-        .y_in  (table_data[39:16]),
-        .done  (cordic_done),
-        .angle (angle)
+        .clk       (clk),
+        .rst       (rst),
+        .start     (cordic_start),
+        .x_in      (table_data[63:40]),
+        .y_in      (table_data[39:16]),
+        .done      (cordic_done),
+        .angle     (angle),
+        .magnitude (magnitude)
     );
 
+    // LEVEL GATE
+    // A UE whose sums are both zero has no magnitude, so it is weak for any level but zero. The
+    // flag is set afresh at LOAD, so that no earlier UE's outcome carries over.
+    logic below_level;
+
+    always_ff @(posedge clk) begin
+        if (state == LOAD)
+            below_level <= !reject && table_sum_zero && level != 16'd0;
+        else if (state == ROTATE && cordic_done)
+            below_level <= magnitude < level;
+    end
+
     // LOOP FILTER ARITHMETIC
     // angle x RECIP is split on the reciprocal's bytes and GAIN x meas on the gain's nibbles,
     // the halves in parallel and their sum in the next state.
@@ -134,7 +159,7 @@
     always_ff @(posedge clk) begin
         if (state == LOAD)
             tracked <= table_data[15:0];
-        else if (state == SUM) begin
+        else if (state == SUM && !below_level) begin
             if (tracked_sum > 17'sd32767)
                 tracked <= 16'h7FFF;
             else if (tracked_sum < -17'sd32768)
@@ -205,5 +230,6 @@
 
     assign pass_active = state != IDLE;
     assign pass_finish = state == FINISH;
+    assign ue_weak     = state == WRITE && below_level;
 
 endmodule
