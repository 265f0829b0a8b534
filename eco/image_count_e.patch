--- a/rtl/lde_result_sender.sv
+++ b/rtl/lde_result_sender.sv
@@ -84,26 +84,20 @@
 
   // OUTPUT BEATS
   logic accept;
-  logic header_offered;
-  logic header_accept;
 
   assign accept = res_valid & res_ready;
-  assign header_accept = accept & header_offered;
   assign image_done = accept & res_last;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
       res_last <= 1'b0;
-      header_offered <= 1'b0;
       remaining <= '0;
     end else if (sweep_done) begin
       res_valid <= 1'b1;
       res_last <= (reported == '0);
-      header_offered <= 1'b1;
       remaining <= reported;
     end else if (accept) begin
-      header_offered <= 1'b0;
       if (res_last) begin
         res_valid <= 1'b0;
         res_last <= 1'b0;
@@ -140,13 +134,12 @@
   end
 
   // IMAGE COUNT
-  // A clear while the header waits leaves that header as it is and gives 0 to the next one, so
-  // the acceptance that follows must not count.
-  logic count_cleared;
+  // The count moves on when a header is built, so that it reads the next header's number while
+  // that header waits. A clear in the same cycle still leaves the built header its number.
   logic count_clk;
   logic count_load;
 
-  assign count_load = clear_image_count | header_accept | ~rst_n;
+  assign count_load = clear_image_count | sweep_done | ~rst_n;
 
   lde_clock_gate u_count_gate (
     .clk(clk),
@@ -160,20 +153,8 @@
       image_count <= '0;
     end else if (clear_image_count) begin
       image_count <= '0;
-    end else if (!count_cleared) begin
-      image_count <= image_count + 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      count_cleared <= 1'b0;
     end else begin
-      if (sweep_done) begin
-        count_cleared <= clear_image_count;
-      end else if (clear_image_count) begin
-        count_cleared <= 1'b1;
-      end
+      image_count <= image_count + 1'b1;
     end
   end
 
--- a/tb/lde_tb.sv
+++ b/tb/lde_tb.sv
@@ -1776,6 +1776,43 @@
     end
     pass_check("short frames ending on beats 0, 1, 15, 16 and 1000: header only, short flag, FRAME_ERROR");
 
+    // IMAGE_COUNT while a header waits
+    begin
+      bit [15:0] number;
+      res_mode = RES_HOLD;
+      queue_short(0);
+      while (!res_pending) @(negedge clk);
+      cycles(SETTLE + 2);
+      check_reg(A_IMAGE_COUNT);
+      res_mode = RES_ALWAYS;
+      wait_idle();
+      check_reg(A_IMAGE_COUNT);
+
+      // CLEAR_IMAGE_COUNT while a header waits
+      res_mode = RES_HOLD;
+      queue_short(0);
+      while (!res_pending) @(negedge clk);
+      number = res_data[15:0];
+      cycles(SETTLE + 2);
+      check_reg(A_IMAGE_COUNT);
+      write_reg(A_COMMAND, 32'h1);
+      cycles(SETTLE + 2);
+      check_reg(A_IMAGE_COUNT);
+      res_mode = RES_ALWAYS;
+      wait_idle();
+      if (sent_beats[0][15:0] !== number)
+        fail($sformatf("header offered as number %0d before CLEAR_IMAGE_COUNT was taken as %0d", number,
+                       sent_beats[0][15:0]));
+      check_reg(A_IMAGE_COUNT);
+      run_short(0);
+      if (sent_beats[0][15:0] !== 16'h0)
+        fail($sformatf("first header after CLEAR_IMAGE_COUNT numbered %0d", sent_beats[0][15:0]));
+      frame_error_seen("short frames with the header held");
+      check_all_regs();
+      pass_check($sformatf("IMAGE_COUNT %0d while header %0d waits and after it is taken, CLEAR_IMAGE_COUNT while header %0d waits: it keeps its number, IMAGE_COUNT 0, next header 0",
+                           number, number - 16'd1, number));
+    end
+
     // lost beat, then an update that straddles the first beat of the next image
     tx_gap_pct = 20;
     run_short(2046);
