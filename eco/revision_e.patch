diff -ruN a/rtl/bartin_lde.sv b/rtl/bartin_lde.sv
--- a/rtl/bartin_lde.sv	2026-12-26 11:48:30.032488162 +0000
+++ b/rtl/bartin_lde.sv	2026-12-26 11:49:12.349367017 +0000
@@ -110,6 +110,7 @@
     .core_clk(clk),
     .axi_clk(axi_clk),
     .rst_n(core_rst_n),
+    .test_enable(scan_en),
     .axi_awaddr(axi_awaddr),
     .axi_awvalid(axi_awvalid),
     .axi_awready(axi_awready),
@@ -155,6 +156,7 @@
   lde_image_writer u_writer (
     .clk(clk),
     .rst_n(core_rst_n),
+    .test_enable(scan_en),
     .img_data(img_data),
     .img_valid(img_valid),
     .img_last(img_last),
@@ -332,6 +334,7 @@
   lde_result_sender u_sender (
     .clk(clk),
     .rst_n(core_rst_n),
+    .test_enable(scan_en),
     .res_data(res_data),
     .res_valid(res_valid),
     .res_last(res_last),
diff -ruN a/rtl/lde_axi_regs.sv b/rtl/lde_axi_regs.sv
--- a/rtl/lde_axi_regs.sv	2026-12-26 11:48:30.032549326 +0000
+++ b/rtl/lde_axi_regs.sv	2026-12-26 11:57:59.301218838 +0000
@@ -3,6 +3,7 @@
   input  logic        core_clk,
   input  logic        axi_clk,
   input  logic        rst_n,
+  input  logic        test_enable,
   input  logic [7:0]  axi_awaddr,
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -55,7 +56,7 @@
   // ID holds the block code, the stepping and the register map version. Steppings before D read
   // stepping 0, because the field was added by D's metal fix.
   localparam logic [15:0] BLOCK_CODE = 16'h4C44;
-  localparam logic [7:0] STEPPING = 8'h01;
+  localparam logic [7:0] STEPPING = 8'h02;
   localparam logic [7:0] MAP_VERSION = 8'h01;
   localparam logic [31:0] BLOCK_ID = {BLOCK_CODE, STEPPING, MAP_VERSION};
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
@@ -145,37 +146,111 @@
   always_ff @(posedge axi_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b1;
+    end else if (write_fire && axi_awaddr == ADDRESS_CONTROL && axi_wstrb[0]) begin
+      enable <= axi_wdata[0];
+    end
+  end
+
+  // Each setting has a gate of its own, opened by a write to its address, under the AXI clock gate.
+  // The gates of registers with an asynchronous reset are open during the reset too, because a
+  // simulation whose reset starts low has no falling edge to reset them by.
+  localparam int SETTINGS = 7;
+  localparam logic [SETTINGS-1:0][7:0] SETTING_ADDRESS = {
+    ADDRESS_THRESHOLD,
+    ADDRESS_MIN_SEPARATION,
+    ADDRESS_CURVE_STEP,
+    ADDRESS_REFINE_SLOPE_STEP,
+    ADDRESS_REFINE_OFFSET_STEP,
+    ADDRESS_SLOPE_STEP,
+    ADDRESS_SLOPE_START
+  };
+
+  logic [SETTINGS-1:0] setting_clk;
+  logic [SETTINGS-1:0] setting_load;
+
+  for (genvar index = 0; index < SETTINGS; index++) begin : g_setting
+    assign setting_load[index] = (write_fire & (axi_awaddr == SETTING_ADDRESS[index])) | ~rst_n;
+
+    lde_clock_gate u_setting_gate (
+      .clk(axi_clk),
+      .enable(setting_load[index]),
+      .test_enable(test_enable),
+      .gated_clk(setting_clk[index])
+    );
+  end
+
+  always_ff @(posedge setting_clk[0] or negedge rst_n) begin
+    if (!rst_n) begin
       slope_start_setting <= 20'hF_0000;
+    end else begin
+      slope_start_setting <= (slope_start_setting & ~write_mask[19:0]) | write_bits[19:0];
+    end
+  end
+
+  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
+    if (!rst_n) begin
       slope_step_setting <= 12'h800;
+    end else begin
+      slope_step_setting <= (slope_step_setting & ~write_mask[11:0]) | write_bits[11:0];
+    end
+  end
+
+  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
+    if (!rst_n) begin
       refine_offset_step_setting <= 16'h2000;
+    end else begin
+      refine_offset_step_setting <= (refine_offset_step_setting & ~write_mask[15:0]) | write_bits[15:0];
+    end
+  end
+
+  always_ff @(posedge setting_clk[3] or negedge rst_n) begin
+    if (!rst_n) begin
       refine_slope_step_setting <= 12'h200;
+    end else begin
+      refine_slope_step_setting <= (refine_slope_step_setting & ~write_mask[11:0]) | write_bits[11:0];
+    end
+  end
+
+  always_ff @(posedge setting_clk[4] or negedge rst_n) begin
+    if (!rst_n) begin
       curve_step_setting <= 8'h04;
+    end else begin
+      curve_step_setting <= (curve_step_setting & ~write_mask[7:0]) | write_bits[7:0];
+    end
+  end
+
+  always_ff @(posedge setting_clk[5] or negedge rst_n) begin
+    if (!rst_n) begin
       min_separation_setting <= 9'h020;
+    end else begin
+      min_separation_setting <= (min_separation_setting & ~write_mask[8:0]) | write_bits[8:0];
+    end
+  end
+
+  always_ff @(posedge setting_clk[6] or negedge rst_n) begin
+    if (!rst_n) begin
       threshold_setting <= 20'h1_0000;
-    end else if (write_fire) begin
-      case (axi_awaddr)
-        ADDRESS_CONTROL: begin
-          if (axi_wstrb[0]) begin
-            enable <= axi_wdata[0];
-          end
-        end
-        ADDRESS_SLOPE_START: slope_start_setting <= (slope_start_setting & ~write_mask[19:0]) | write_bits[19:0];
-        ADDRESS_SLOPE_STEP: slope_step_setting <= (slope_step_setting & ~write_mask[11:0]) | write_bits[11:0];
-        ADDRESS_REFINE_OFFSET_STEP: refine_offset_step_setting <= (refine_offset_step_setting & ~write_mask[15:0]) | write_bits[15:0];
-        ADDRESS_REFINE_SLOPE_STEP: refine_slope_step_setting <= (refine_slope_step_setting & ~write_mask[11:0]) | write_bits[11:0];
-        ADDRESS_CURVE_STEP: curve_step_setting <= (curve_step_setting & ~write_mask[7:0]) | write_bits[7:0];
-        ADDRESS_MIN_SEPARATION: min_separation_setting <= (min_separation_setting & ~write_mask[8:0]) | write_bits[8:0];
-        ADDRESS_THRESHOLD: threshold_setting <= (threshold_setting & ~write_mask[19:0]) | write_bits[19:0];
-        default: ;
-      endcase
+    end else begin
+      threshold_setting <= (threshold_setting & ~write_mask[19:0]) | write_bits[19:0];
     end
   end
 
   // COMMITTED SETTINGS
   // A commit copies every setting in one edge, so an image never sees half of a multi-write update.
+  logic commit_clk;
+  logic commit_load;
+
   assign commit = write_fire & (axi_awaddr == ADDRESS_COMMAND) & axi_wstrb[0] & axi_wdata[1];
+  assign commit_load = commit | ~rst_n;
 
-  always_ff @(posedge axi_clk or negedge rst_n) begin
+  lde_clock_gate u_commit_gate (
+    .clk(axi_clk),
+    .enable(commit_load),
+    .test_enable(test_enable),
+    .gated_clk(commit_clk)
+  );
+
+  always_ff @(posedge commit_clk or negedge rst_n) begin
     if (!rst_n) begin
       slope_start_committed <= 20'hF_0000;
       slope_step_committed <= 12'h800;
@@ -184,7 +259,7 @@
       curve_step_committed <= 8'h04;
       min_separation_committed <= 9'h020;
       threshold_committed <= 20'h1_0000;
-    end else if (commit) begin
+    end else begin
       slope_start_committed <= slope_start_setting;
       slope_step_committed <= slope_step_setting;
       refine_offset_step_committed <= refine_offset_step_setting;
@@ -229,7 +304,19 @@
   end
 
   // SHADOWS
-  always_ff @(posedge core_clk or negedge rst_n) begin
+  logic shadow_clk;
+  logic shadow_load;
+
+  assign shadow_load = image_start | ~rst_n;
+
+  lde_clock_gate u_shadow_gate (
+    .clk(core_clk),
+    .enable(shadow_load),
+    .test_enable(test_enable),
+    .gated_clk(shadow_clk)
+  );
+
+  always_ff @(posedge shadow_clk or negedge rst_n) begin
     if (!rst_n) begin
       slope_start <= 20'hF_0000;
       slope_step <= 12'h800;
@@ -238,7 +325,7 @@
       curve_step <= 8'h04;
       min_separation <= 9'h020;
       threshold <= 20'h1_0000;
-    end else if (image_start) begin
+    end else begin
       slope_start <= slope_start_committed;
       slope_step <= slope_step_committed;
       refine_offset_step <= refine_offset_step_committed;
@@ -287,10 +374,17 @@
     end
   end
 
-  always_ff @(posedge axi_clk) begin
-    if (read_fire) begin
-      axi_rdata <= read_value;
-    end
+  logic read_data_clk;
+
+  lde_clock_gate u_read_data_gate (
+    .clk(axi_clk),
+    .enable(read_fire),
+    .test_enable(test_enable),
+    .gated_clk(read_data_clk)
+  );
+
+  always_ff @(posedge read_data_clk) begin
+    axi_rdata <= read_value;
   end
 
 endmodule
diff -ruN a/rtl/lde_gather_lane.sv b/rtl/lde_gather_lane.sv
--- a/rtl/lde_gather_lane.sv	2026-12-26 11:48:30.032036496 +0000
+++ b/rtl/lde_gather_lane.sv	2026-12-26 11:48:35.556000465 +0000
@@ -87,12 +87,45 @@
   always_ff @(posedge step_clk) begin
     if (load) begin
       position <= {position_high, load_position[13:0]};
-      velocity <= load_velocity;
-      curve2 <= load_curve2;
-      candidate <= {load_candidate[CANDIDATE_WIDTH-1:OFFSET_INDEX_WIDTH],
-                    load_candidate[OFFSET_INDEX_WIDTH-1:0] + lane_offset};
     end else begin
       position <= position + POSITION_WIDTH'(velocity);
+    end
+  end
+
+  // PATH CONSTANTS
+  // The constants load at a path's start and velocity steps only on a curved path, each behind a
+  // gate under the step gate. Their enables come from registers, so the late advance stays on the
+  // step gate alone.
+  logic constant_clk;
+  logic velocity_clk;
+  logic velocity_enable;
+
+  assign velocity_enable = load | (|curve2);
+
+  lde_clock_gate u_constant_gate (
+    .clk(step_clk),
+    .enable(load),
+    .test_enable(test_enable),
+    .gated_clk(constant_clk)
+  );
+
+  lde_clock_gate u_velocity_gate (
+    .clk(step_clk),
+    .enable(velocity_enable),
+    .test_enable(test_enable),
+    .gated_clk(velocity_clk)
+  );
+
+  always_ff @(posedge constant_clk) begin
+    curve2 <= load_curve2;
+    candidate <= {load_candidate[CANDIDATE_WIDTH-1:OFFSET_INDEX_WIDTH],
+                  load_candidate[OFFSET_INDEX_WIDTH-1:0] + lane_offset};
+  end
+
+  always_ff @(posedge velocity_clk) begin
+    if (load) begin
+      velocity <= load_velocity;
+    end else begin
       velocity <= velocity + VELOCITY_WIDTH'(curve2);
     end
   end
@@ -140,9 +173,23 @@
     request_half <= decoded_half;
     current_tag <= decoded_tag;
     request_row <= prime ? '0 : request_row + 1'b1;
-    if (running && last_row) begin
-      result_candidate <= candidate;
-    end
+  end
+
+  // The candidate's index is kept as its last row issues.
+  logic result_candidate_clk;
+  logic result_candidate_load;
+
+  assign result_candidate_load = running & last_row;
+
+  lde_clock_gate u_result_candidate_gate (
+    .clk(step_clk),
+    .enable(result_candidate_load),
+    .test_enable(test_enable),
+    .gated_clk(result_candidate_clk)
+  );
+
+  always_ff @(posedge result_candidate_clk) begin
+    result_candidate <= candidate;
   end
 
   always_ff @(posedge step_clk or negedge rst_n) begin
@@ -253,9 +300,23 @@
     if (pixel_valid) begin
       sum <= total;
     end
-    if (pixel_valid && pixel_last) begin
-      result_score <= total;
-    end
+  end
+
+  // The score is kept with the path's last sample.
+  logic result_score_clk;
+  logic result_score_load;
+
+  assign result_score_load = pixel_valid & pixel_last;
+
+  lde_clock_gate u_result_score_gate (
+    .clk(sample_clk),
+    .enable(result_score_load),
+    .test_enable(test_enable),
+    .gated_clk(result_score_clk)
+  );
+
+  always_ff @(posedge result_score_clk) begin
+    result_score <= total;
   end
 
   // RESULT HANDOFF
diff -ruN a/rtl/lde_image_writer.sv b/rtl/lde_image_writer.sv
--- a/rtl/lde_image_writer.sv	2026-12-26 11:48:30.032102801 +0000
+++ b/rtl/lde_image_writer.sv	2026-12-26 11:49:07.158080839 +0000
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          test_enable,
 
   // image stream
   input  logic [63:0]                   img_data,
@@ -107,7 +108,12 @@
   // BANK WRITES
   // Beat w goes to bank w mod 8 at address w / 8. The select and address are registered here and
   // again in the bank, while the data takes two registers of its own and drives every macro.
+  // The beat loads on an accept and the write data on the bank's write select a cycle later, so
+  // the macros' data inputs hold still while the image is swept.
   logic [63:0] beat_data;
+  logic        beat_clk;
+  logic        data_clk;
+  logic        data_load;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -117,9 +123,28 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  assign data_load = |write_select;
+
+  lde_clock_gate u_beat_gate (
+    .clk(clk),
+    .enable(accept),
+    .test_enable(test_enable),
+    .gated_clk(beat_clk)
+  );
+
+  lde_clock_gate u_data_gate (
+    .clk(clk),
+    .enable(data_load),
+    .test_enable(test_enable),
+    .gated_clk(data_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
     write_address <= beat[10:3];
     beat_data <= img_data;
+  end
+
+  always_ff @(posedge data_clk) begin
     write_data <= beat_data;
   end
 
diff -ruN a/rtl/lde_peak_finder.sv b/rtl/lde_peak_finder.sv
--- a/rtl/lde_peak_finder.sv	2026-12-26 11:48:30.031666013 +0000
+++ b/rtl/lde_peak_finder.sv	2026-12-26 11:48:48.853855605 +0000
@@ -92,7 +92,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The staged result is read only while staged_valid is high, so it loads only with a result.
+  logic staged_clk;
+  logic staged_load;
+
+  assign staged_load = |result_valid;
+
+  lde_clock_gate u_staged_gate (
+    .clk(clk),
+    .enable(staged_load),
+    .test_enable(test_enable),
+    .gated_clk(staged_clk)
+  );
+
+  always_ff @(posedge staged_clk) begin
     staged_lane <= taken_lane;
     staged_score <= selected_score;
     staged_candidate <= selected_candidate;
@@ -124,19 +137,41 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (staged_valid && !refining) begin
+  // Each lane's entry has a gate of its own, opened by a staged coarse result of that lane.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_winner
+    logic                         entry_clk;
+    logic                         entry_load;
+    logic [SCORE_WIDTH-1:0]       score;
+    logic [SLOPE_INDEX_WIDTH-1:0] low;
+    logic [SLOPE_INDEX_WIDTH-1:0] high;
+    logic                         open;
+
+    assign entry_load = staged_valid & ~refining & (staged_lane == LANE_WIDTH'(lane));
+
+    lde_clock_gate u_entry_gate (
+      .clk(clk),
+      .enable(entry_load),
+      .test_enable(test_enable),
+      .gated_clk(entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
       if (staged_slope == '0 || staged_score > staged_best) begin
-        winner_score[staged_lane] <= staged_score;
-        winner_low[staged_lane] <= staged_slope;
-        winner_high[staged_lane] <= staged_slope;
-        winner_open[staged_lane] <= 1'b1;
+        score <= staged_score;
+        low <= staged_slope;
+        high <= staged_slope;
+        open <= 1'b1;
       end else if (staged_score == staged_best && staged_open) begin
-        winner_high[staged_lane] <= staged_slope;
+        high <= staged_slope;
       end else begin
-        winner_open[staged_lane] <= 1'b0;
+        open <= 1'b0;
       end
     end
+
+    assign winner_score[lane] = score;
+    assign winner_low[lane] = low;
+    assign winner_high[lane] = high;
+    assign winner_open[lane] = open;
   end
 
   // OFFSET STREAM
@@ -251,19 +286,26 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (step) begin
-      run_last <= stream_offset;
-      if (!same) begin
-        run_rise <= !run_valid || run_score < stream_score;
-        run_score <= stream_score;
-        back <= '0;
-        odd_length <= 1'b0;
-      end else begin
-        odd_length <= !odd_length;
-        if (!odd_length && back != 6'(LINE_LENGTH - 1)) begin
-          back <= back + 1'b1;
-        end
+  logic run_clk;
+
+  lde_clock_gate u_run_gate (
+    .clk(clk),
+    .enable(step),
+    .test_enable(test_enable),
+    .gated_clk(run_clk)
+  );
+
+  always_ff @(posedge run_clk) begin
+    run_last <= stream_offset;
+    if (!same) begin
+      run_rise <= !run_valid || run_score < stream_score;
+      run_score <= stream_score;
+      back <= '0;
+      odd_length <= 1'b0;
+    end else begin
+      odd_length <= !odd_length;
+      if (!odd_length && back != 6'(LINE_LENGTH - 1)) begin
+        back <= back + 1'b1;
       end
     end
   end
@@ -437,7 +479,32 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // INSERTION AND PICK REGISTERS
+  // The insertion registers load only in a scan or on an emit, which comes with a stream step, and
+  // the pick registers only in a pick.
+  logic scratch_clk;
+  logic scratch_load;
+  logic pick_clk;
+  logic pick_load;
+
+  assign scratch_load = (list_state == LIST_IDLE && (step || final_step)) || list_state == LIST_SCAN;
+  assign pick_load = (list_state == LIST_PICK);
+
+  lde_clock_gate u_scratch_gate (
+    .clk(clk),
+    .enable(scratch_load),
+    .test_enable(test_enable),
+    .gated_clk(scratch_clk)
+  );
+
+  lde_clock_gate u_pick_gate (
+    .clk(clk),
+    .enable(pick_load),
+    .test_enable(test_enable),
+    .gated_clk(pick_clk)
+  );
+
+  always_ff @(posedge scratch_clk) begin
     if (list_state == LIST_IDLE && emit) begin
       incoming <= emitted;
       free_found <= 1'b0;
@@ -468,13 +535,15 @@
         target <= free_found ? free_position : position;
       end
     end
+  end
 
+  always_ff @(posedge pick_clk) begin
     if (take) begin
       best_score <= head.score;
       best_offset <= head.offset;
       best_slope <= head.slope;
     end
-    if (list_state == LIST_PICK && turn_end && (best_found || take)) begin
+    if (turn_end && (best_found || take)) begin
       pick_offset[peak_count[1:0]] <= take ? head.offset : best_offset;
       pick_slope[peak_count[1:0]] <= take ? head.slope : best_slope;
     end
@@ -526,7 +595,20 @@
                           (staged_score == family_score[family] &&
                            member_rank(member) < member_rank(family_member[family])));
 
-  always_ff @(posedge clk) begin
+  // The families load only while refining, and the gate is open for the clear too.
+  logic family_clk;
+  logic family_load;
+
+  assign family_load = clear | (staged_valid & refining);
+
+  lde_clock_gate u_family_gate (
+    .clk(clk),
+    .enable(family_load),
+    .test_enable(test_enable),
+    .gated_clk(family_clk)
+  );
+
+  always_ff @(posedge family_clk) begin
     for (int slot = 0; slot < PEAKS; slot++) begin
       if (clear) begin
         family_score[slot] <= '0;
diff -ruN a/rtl/lde_result_sender.sv b/rtl/lde_result_sender.sv
--- a/rtl/lde_result_sender.sv	2026-12-26 11:48:30.032162853 +0000
+++ b/rtl/lde_result_sender.sv	2026-12-26 11:57:59.301836755 +0000
@@ -4,6 +4,7 @@
 (
   input  logic                                        clk,
   input  logic                                        rst_n,
+  input  logic                                        test_enable,
 
   // result stream
   output logic [63:0]                                 res_data,
@@ -94,13 +95,11 @@
     if (!rst_n) begin
       res_valid <= 1'b0;
       res_last <= 1'b0;
-      res_data <= '0;
       header_offered <= 1'b0;
       remaining <= '0;
     end else if (sweep_done) begin
       res_valid <= 1'b1;
       res_last <= (reported == '0);
-      res_data <= {TYPE_HEADER, 36'd0, peak_overflow, long_frame, short_frame, 1'b0, reported_count, image_count};
       header_offered <= 1'b1;
       remaining <= reported;
     end else if (accept) begin
@@ -109,28 +108,67 @@
         res_valid <= 1'b0;
         res_last <= 1'b0;
       end else begin
-        res_data <= boundary_beat;
         res_last <= (following == '0);
         remaining <= following;
       end
     end
   end
 
+  // The beat register loads only for a header or on an accept. Its gate and those of the image
+  // count and time are open during the reset too, because a simulation whose reset starts low has
+  // no falling edge to reset them by.
+  logic data_clk;
+  logic data_load;
+
+  assign data_load = sweep_done | accept | ~rst_n;
+
+  lde_clock_gate u_data_gate (
+    .clk(clk),
+    .enable(data_load),
+    .test_enable(test_enable),
+    .gated_clk(data_clk)
+  );
+
+  always_ff @(posedge data_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      res_data <= '0;
+    end else if (sweep_done) begin
+      res_data <= {TYPE_HEADER, 36'd0, peak_overflow, long_frame, short_frame, 1'b0, reported_count, image_count};
+    end else if (!res_last) begin
+      res_data <= boundary_beat;
+    end
+  end
+
   // IMAGE COUNT
   // A clear while the header waits leaves that header as it is and gives 0 to the next one, so
   // the acceptance that follows must not count.
   logic count_cleared;
+  logic count_clk;
+  logic count_load;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign count_load = clear_image_count | header_accept | ~rst_n;
+
+  lde_clock_gate u_count_gate (
+    .clk(clk),
+    .enable(count_load),
+    .test_enable(test_enable),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       image_count <= '0;
+    end else if (clear_image_count) begin
+      image_count <= '0;
+    end else if (!count_cleared) begin
+      image_count <= image_count + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       count_cleared <= 1'b0;
     end else begin
-      if (clear_image_count) begin
-        image_count <= '0;
-      end else if (header_accept && !count_cleared) begin
-        image_count <= image_count + 1'b1;
-      end
       if (sweep_done) begin
         count_cleared <= clear_image_count;
       end else if (clear_image_count) begin
@@ -143,12 +181,30 @@
   // The count starts at 2 after the first accepted image beat, so that at the last accepted result
   // beat it holds the cycles of both acceptances and every cycle between them.
   logic [31:0] elapsed;
+  logic        time_clk;
+  logic        time_load;
+
+  assign time_load = image_done | ~rst_n;
+
+  lde_clock_gate u_time_gate (
+    .clk(clk),
+    .enable(time_load),
+    .test_enable(test_enable),
+    .gated_clk(time_clk)
+  );
+
+  always_ff @(posedge time_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      image_cycles <= '0;
+    end else begin
+      image_cycles <= elapsed;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
       elapsed <= '0;
-      image_cycles <= '0;
     end else begin
       if (image_start) begin
         busy <= 1'b1;
@@ -158,7 +214,6 @@
       end
       if (image_done) begin
         busy <= 1'b0;
-        image_cycles <= elapsed;
       end
     end
   end
diff -ruN a/tb/lde_tb.sv b/tb/lde_tb.sv
--- a/tb/lde_tb.sv	2026-12-26 11:48:30.032820353 +0000
+++ b/tb/lde_tb.sv	2026-12-26 11:49:18.626541334 +0000
@@ -21,7 +21,7 @@
 
-  // ID of revision D
+  // ID of revision E
   localparam bit [15:0] ID_BLOCK_CODE  = 16'h4C44;
-  localparam bit [7:0]  ID_STEPPING    = 8'h01;    // 0 before revision D
+  localparam bit [7:0]  ID_STEPPING    = 8'h02;    // 0 before revision D, 1 in D
   localparam bit [7:0]  ID_MAP_VERSION = 8'h01;
   localparam bit [31:0] ID_VALUE       = {ID_BLOCK_CODE, ID_STEPPING, ID_MAP_VERSION};
 
@@ -2130,8 +2130,8 @@
   task automatic id_read(string tag);
     bit [31:0] value;
     read_reg(A_ID, value);
-    if (op_rresp !== OKAY || value !== 32'h4C44_0101)
-      fail($sformatf("ID %s: got %h resp %b, by hand 4c440101 resp 00", tag, value, op_rresp));
+    if (op_rresp !== OKAY || value !== ID_VALUE)
+      fail($sformatf("ID %s: got %h resp %b, expected %h resp 00", tag, value, op_rresp, ID_VALUE));
   endtask
 
   task automatic id_writes(string tag, bit [31:0] data);
@@ -2153,7 +2153,7 @@
 
     // after reset
     id_read("after reset");
-    pass_check("ID reads 4C44_0101 after reset, OKAY");
+    pass_check($sformatf("ID reads %h after reset, OKAY", ID_VALUE));
 
     // writes under every strobe pattern
     id_writes("after reset", ~ID_VALUE);
@@ -2183,7 +2183,8 @@
     if (images_done != 1 || exp_beats.size() != 0) fail("image results not all accepted: weak test");
     id_read("after a sweep");
     check_all_regs();
-    pass_check("ID reads 4C44_0101 during a sweep, after 16 writes in it, and once the image's results were all accepted");
+    pass_check($sformatf("ID reads %h during a sweep, after 16 writes in it, and once the image's results were all accepted",
+                         ID_VALUE));
   endtask
 
   // TEST: RANDOM START
