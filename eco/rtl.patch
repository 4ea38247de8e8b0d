diff -ru a/rtl/twm_cal_bound.v b/rtl/twm_cal_bound.v
--- a/rtl/twm_cal_bound.v
+++ b/rtl/twm_cal_bound.v
@@ -11,6 +11,7 @@
     input  wire [35:0]         slots,
     input  wire [19:0]         base,
     input  wire [19:0]         limit,
+    input  wire                early,
 
     output reg  [L0_SLOTS-1:0] mask,
     output reg  [9:0]          window_end,
@@ -123,7 +124,7 @@
                 limit_end_q[0] <= NONE;
             end
             limit_end_q[1] <= limit_end_q[0];
-            limit_end_q[2] <= limit_end_q[1];
+            limit_end_q[2] <= (early && limit_end_q[1] < NONE) ? limit_end_q[1] + 10'd1 : limit_end_q[1];
             passed_q <= {passed_q[1:0], limit_offset >= SLOTS_TICKS};
 
             for (i = 0; i < L0_SLOTS; i = i + 1) begin
diff -ru a/rtl/twm_calendar.v b/rtl/twm_calendar.v
--- a/rtl/twm_calendar.v
+++ b/rtl/twm_calendar.v
@@ -26,7 +26,11 @@
     output wire        exp_valid,
     output wire [63:0] exp_data,
     input  wire        exp_credit_return,
-    output wire        res_return_free
+    output wire        res_return_free,
+
+    // Early release
+    input  wire        early_en,
+    input  wire        link_idle
 );
 
     // Wheel sizes
@@ -408,6 +412,17 @@
         end
     end
 
+    // Early step while the release link is idle
+    reg early;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            early <= 1'b0;
+        end else begin
+            early <= early_en && link_idle;
+        end
+    end
+
     // Pending-insert bound, four cycles behind its sources
     twm_cal_bound #(
         .L0_SLOTS (L0_SLOTS)
@@ -421,6 +436,7 @@
         .slots        ({s3_list, sb_list, sa_slot, s1_offset[8:0]}),
         .base         (base_q),
         .limit        (limit_q),
+        .early        (early),
         .mask         (window_mask),
         .window_end   (window_end),
         .none_pending (none_pending),
@@ -444,6 +460,14 @@
     // Drain control
     wire drain_run = page_state == P_RUN;
 
+    // Drain position after a search that finds nothing
+    // The window ends a slot lower again when early falls, so the position takes one past the slot
+    // just finished, or stays, where that is above the window's end. The window's end is at least
+    // the slot just finished, so two compares of the registers decide. The ECO reads the kept net.
+    wire [9:0] drain_step = clear_current ? drain_slot + 10'd1 : drain_slot;
+    wire       take_step = window_end < drain_slot || (clear_current && window_end == drain_slot);
+    (* keep *) wire [9:0] drain_window = take_step ? drain_step : window_end;
+
     always @(posedge clk) begin
         if (rst) begin
             drain_state <= D_SEARCH;
@@ -461,7 +485,7 @@
                         current_slot <= search_index;
                         drain_state <= D_HEAD;
                     end else if (drain_run) begin
-                        drain_slot <= window_end;
+                        drain_slot <= drain_window;
                     end
                 end
                 D_HEAD: begin
diff -ru a/rtl/twm_regs.v b/rtl/twm_regs.v
--- a/rtl/twm_regs.v
+++ b/rtl/twm_regs.v
@@ -27,6 +27,8 @@
     input  wire        park_count_pulse,
     input  wire        release_count_pulse,
 
+    output wire        early_en,
+
     output wire        cfg_req,
     output wire        cfg_write,
     output wire [7:0]  cfg_flow,
@@ -97,6 +99,7 @@
     wire memory_write = write_q & (addr_q == ADDR_CFG_HI);
     wire memory_op    = memory_read | memory_write;
 
+    wire write_ctrl   = executing & write_q & (addr_q == ADDR_CTRL);
     wire write_status = executing & write_q & (addr_q == ADDR_STATUS);
     wire write_flow   = executing & write_q & (addr_q == ADDR_CFG_FLOW);
     wire write_low    = executing & write_q & (addr_q == ADDR_CFG_LO);
@@ -212,6 +215,17 @@
         end
     end
 
+    // Control
+    reg early_en_q;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            early_en_q <= 1'b0;
+        end else if (write_ctrl) begin
+            early_en_q <= wdata_q[0];
+        end
+    end
+
     // Status
     reg hold_seen_q;
 
@@ -280,7 +294,7 @@
     always @(*) begin
         case (addr_q)
             ADDR_ID:            read_value = ID_VALUE;
-            ADDR_CTRL:          read_value = 32'd0;
+            ADDR_CTRL:          read_value = {31'd0, early_en_q};
             ADDR_STATUS:        read_value = status;
             ADDR_HOLD_COUNT:    read_value = hold_count;
             ADDR_ADMIT_COUNT:   read_value = admit_count;
@@ -312,6 +326,7 @@
 
     assign ack_toggle = ack_toggle_q;
     assign ack_rdata  = rdata_q;
+    assign early_en   = early_en_q;
     assign cfg_req    = cfg_req_q;
     assign cfg_write  = write_q;
     assign cfg_flow   = cfg_flow_q;
diff -ru a/rtl/twm_release.v b/rtl/twm_release.v
--- a/rtl/twm_release.v
+++ b/rtl/twm_release.v
@@ -15,7 +15,10 @@
 
     output wire        pcredit_return_pop,
     output wire        exp_credit_return,
-    output wire        release_count_pulse
+    output wire        release_count_pulse,
+
+    input  wire        early_en,
+    output wire        link_idle
 );
 
     // Pointers carry one wrap bit above the index
@@ -154,10 +157,23 @@
         end
     end
 
+    // Count idle cycles of the release link
+    // The count stops at 16, so bit 4 alone marks an idle link.
+    reg [4:0] idle_count_q;
+
+    always @(posedge clk) begin
+        if (rst | ~early_en | rel_valid) begin
+            idle_count_q <= 5'd0;
+        end else if (~idle_count_q[4]) begin
+            idle_count_q <= idle_count_q + 5'd1;
+        end
+    end
+
     assign rel_valid           = head_valid_q & ~rst;
     assign rel_data            = head_data_q;
     assign pcredit_return_pop  = pcredit_q;
     assign exp_credit_return   = exp_credit_q;
     assign release_count_pulse = release_q;
+    assign link_idle           = idle_count_q[4];
 
 endmodule
diff -ru a/rtl/twm_top.v b/rtl/twm_top.v
--- a/rtl/twm_top.v
+++ b/rtl/twm_top.v
@@ -123,6 +123,10 @@
     wire        exp_credit_return;
     wire        release_count_pulse;
 
+    // Early release
+    wire        early_en;
+    wire        link_idle;
+
     // Configuration access
     wire        cfg_req;
     wire        cfg_write;
@@ -209,7 +213,9 @@
         .exp_credit_return (exp_credit_return),
         .res_return_free   (res_return_free),
         .hold_pulse        (hold_pulse),
-        .queue_issue       (queue_issue)
+        .queue_issue       (queue_issue),
+        .early_en          (early_en),
+        .link_idle         (link_idle)
     );
 
     twm_release u_release (
@@ -225,7 +231,9 @@
         .rel_ready           (rel_ready),
         .pcredit_return_pop  (pcredit_return_pop),
         .exp_credit_return   (exp_credit_return),
-        .release_count_pulse (release_count_pulse)
+        .release_count_pulse (release_count_pulse),
+        .early_en            (early_en),
+        .link_idle           (link_idle)
     );
 
     twm_regs #(
@@ -252,6 +260,7 @@
         .pass_count_pulse    (pass_count_pulse),
         .park_count_pulse    (park_count_pulse),
         .release_count_pulse (release_count_pulse),
+        .early_en            (early_en),
         .cfg_req             (cfg_req),
         .cfg_write           (cfg_write),
         .cfg_flow            (cfg_flow),
