diff -ruN a/rtl/bartin_lde.sv b/rtl/bartin_lde.sv
--- a/rtl/bartin_lde.sv	2026-12-26 21:55:52.907560930 +0000
+++ b/rtl/bartin_lde.sv	2026-12-26 21:56:16.365683758 +0000
@@ -192,7 +192,7 @@
 
   // ARBITER
   logic [LANES-1:0][BANKS-1:0]     request;
-  logic [LANES-1:0][BANKS-1:0]     request_half;
+  logic [LANES-1:0][BANKS-1:0][QUARTER_WIDTH-1:0] request_quarter;
   logic [LANES-1:0][ROW_WIDTH-1:0] request_row;
   logic [LANES-1:0]                advance;
 
@@ -202,7 +202,7 @@
     .clk(clk),
     .rst_n(core_rst_n),
     .request(request),
-    .request_half(request_half),
+    .request_quarter(request_quarter),
     .request_row(request_row),
     .advance(advance),
     .read_enable(read_enable),
@@ -241,7 +241,7 @@
       .busy(lane_busy[lane]),
       .pending(lane_pending[lane]),
       .request(request[lane]),
-      .request_half(request_half[lane]),
+      .request_quarter(request_quarter[lane]),
       .request_row(request_row[lane]),
       .advance(advance[lane]),
       .bank_data(bank_data),
diff -ruN a/rtl/lde_axi_regs.sv b/rtl/lde_axi_regs.sv
--- a/rtl/lde_axi_regs.sv	2026-12-26 21:55:52.909545845 +0000
+++ b/rtl/lde_axi_regs.sv	2026-12-26 21:56:16.365006340 +0000
@@ -55,7 +55,7 @@
   // ID holds the block code, the stepping and the register map version. Steppings before D read
   // stepping 0, because the field was added by D's metal fix.
   localparam logic [15:0] BLOCK_CODE = 16'h4C44;
-  localparam logic [7:0] STEPPING = 8'h01;
+  localparam logic [7:0] STEPPING = 8'h03;
   localparam logic [7:0] MAP_VERSION = 8'h01;
   localparam logic [31:0] BLOCK_ID = {BLOCK_CODE, STEPPING, MAP_VERSION};
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
diff -ruN a/rtl/lde_bank.sv b/rtl/lde_bank.sv
--- a/rtl/lde_bank.sv	2026-12-26 21:55:52.907038883 +0000
+++ b/rtl/lde_bank.sv	2026-12-26 21:56:16.365244285 +0000
@@ -37,7 +37,7 @@
     end
   end
 
-  lde_sram_256x64 u_memory (
+  lde_sram_512x64 u_memory (
     .clk(clk),
     .enable(memory_enable),
     .write(memory_write),
diff -ruN a/rtl/lde_bank_arbiter.sv b/rtl/lde_bank_arbiter.sv
--- a/rtl/lde_bank_arbiter.sv	2026-12-26 21:55:52.907073568 +0000
+++ b/rtl/lde_bank_arbiter.sv	2026-12-26 21:56:16.365366193 +0000
@@ -9,7 +9,7 @@
 
   // lane requests
   input  logic [LANES-1:0][BANKS-1:0]          request,
-  input  logic [LANES-1:0][BANKS-1:0]          request_half,
+  input  logic [LANES-1:0][BANKS-1:0][QUARTER_WIDTH-1:0] request_quarter,
   input  logic [LANES-1:0][ROW_WIDTH-1:0]      request_row,
   output logic [LANES-1:0]                     advance,
 
@@ -50,7 +50,7 @@
     logic [LANES-1:0]     contenders;
     logic [LANES-1:0]     winner;
     logic [ROW_WIDTH-1:0] grant_row;
-    logic                 grant_half;
+    logic [QUARTER_WIDTH-1:0] grant_quarter;
     logic [LANES-1:0]     bank_hit;
 
     always_comb begin
@@ -61,20 +61,20 @@
       winner = lowest_one(contenders);
 
       grant_row = '0;
-      grant_half = 1'b0;
+      grant_quarter = '0;
       for (int lane = 0; lane < LANES; lane++) begin
         grant_row = grant_row | (request_row[lane] & {ROW_WIDTH{winner[lane]}});
-        grant_half = grant_half | (request_half[lane][bank] & winner[lane]);
+        grant_quarter = grant_quarter | (request_quarter[lane][bank] & {QUARTER_WIDTH{winner[lane]}});
       end
 
       for (int lane = 0; lane < LANES; lane++) begin
-        bank_hit[lane] = (request_row[lane] == grant_row) && (request_half[lane][bank] == grant_half);
+        bank_hit[lane] = (request_row[lane] == grant_row) && (request_quarter[lane][bank] == grant_quarter);
       end
     end
 
     assign hit[bank] = bank_hit;
     assign read_enable[bank] = |requesters;
-    assign read_address[bank] = {grant_row, grant_half};
+    assign read_address[bank] = {grant_row, grant_quarter};
   end
 
   // ADVANCE
diff -ruN a/rtl/lde_gather_lane.sv b/rtl/lde_gather_lane.sv
--- a/rtl/lde_gather_lane.sv	2026-12-26 21:55:52.907175619 +0000
+++ b/rtl/lde_gather_lane.sv	2026-12-26 21:56:16.365529549 +0000
@@ -21,7 +21,7 @@
 
   // bank requests
   output logic [BANKS-1:0]                        request,
-  output logic [BANKS-1:0]                        request_half,
+  output logic [BANKS-1:0][QUARTER_WIDTH-1:0]     request_quarter,
   output logic [ROW_WIDTH-1:0]                    request_row,
   input  logic                                    advance,
 
@@ -104,7 +104,7 @@
   logic             first_inside;
   logic             second_inside;
   logic [BANKS-1:0] decoded_request;
-  logic [BANKS-1:0] decoded_half;
+  logic [BANKS-1:0][QUARTER_WIDTH-1:0] decoded_quarter;
   sample_tag_t      decoded_tag;
 
   always_comb begin
@@ -114,19 +114,21 @@
     first_inside = (position[28:23] == '0);
     second_inside = (first_inside && position[22:16] != 7'h7F) || (&position[28:16]);
 
+    // Word w of a row lies in bank w mod 4 at quarter w / 4. The second word of a sample at
+    // column 7 lies in the following bank, one quarter on when the bank wraps from 3 to 0.
     decoded_request = '0;
     if (first_inside) begin
-      decoded_request[word[2:0]] = 1'b1;
+      decoded_request[word[1:0]] = 1'b1;
     end
     if (second_inside) begin
-      decoded_request[second_word[2:0]] = 1'b1;
+      decoded_request[second_word[1:0]] = 1'b1;
     end
 
     for (int bank = 0; bank < BANKS; bank++) begin
-      decoded_half[bank] = (second_word[2:0] == 3'(bank)) ? second_word[3] : word[3];
+      decoded_quarter[bank] = (second_word[1:0] == 2'(bank)) ? second_word[3:2] : word[3:2];
     end
 
-    decoded_tag.bank = word[2:0];
+    decoded_tag.bank = word[1:0];
     decoded_tag.column = column;
     decoded_tag.first_inside = first_inside;
     decoded_tag.second_inside = second_inside;
@@ -137,7 +139,7 @@
   sample_tag_t current_tag;
 
   always_ff @(posedge step_clk) begin
-    request_half <= decoded_half;
+    request_quarter <= decoded_quarter;
     current_tag <= decoded_tag;
     request_row <= prime ? '0 : request_row + 1'b1;
     if (running && last_row) begin
@@ -190,7 +192,7 @@
 
   // CROSSBAR SLICE
   sample_tag_t source_tag;
-  logic [2:0]  following_bank;
+  logic [1:0]  following_bank;
   logic [71:0] window;
   logic [3:0]  second_column;
   logic [7:0]  first_pixel;
diff -ruN a/rtl/lde_image_writer.sv b/rtl/lde_image_writer.sv
--- a/rtl/lde_image_writer.sv	2026-12-26 21:55:52.907343803 +0000
+++ b/rtl/lde_image_writer.sv	2026-12-26 21:56:16.365141092 +0000
@@ -105,7 +105,7 @@
   end
 
   // BANK WRITES
-  // Beat w goes to bank w mod 8 at address w / 8. The select and address are registered here and
+  // Beat w goes to bank w mod 4 at address w / 4. The select and address are registered here and
   // again in the bank, while the data takes two registers of its own and drives every macro.
   logic [63:0] beat_data;
 
@@ -113,12 +113,12 @@
     if (!rst_n) begin
       write_select <= '0;
     end else begin
-      write_select <= (accept && filling) ? BANKS'(1) << beat[2:0] : '0;
+      write_select <= (accept && filling) ? BANKS'(1) << beat[1:0] : '0;
     end
   end
 
   always_ff @(posedge clk) begin
-    write_address <= beat[10:3];
+    write_address <= beat[10:2];
     beat_data <= img_data;
     write_data <= beat_data;
   end
diff -ruN a/rtl/lde_pkg.sv b/rtl/lde_pkg.sv
--- a/rtl/lde_pkg.sv	2026-12-26 21:55:52.907420357 +0000
+++ b/rtl/lde_pkg.sv	2026-12-26 21:56:16.364781920 +0000
@@ -2,9 +2,10 @@
 package lde_pkg;
 
   // IMAGE AND MEMORY
-  localparam int BANKS = 8;
+  localparam int BANKS = 4;
   localparam int ROW_WIDTH = 7;
-  localparam int WORD_ADDRESS_WIDTH = 8;
+  localparam int WORD_ADDRESS_WIDTH = 9;
+  localparam int QUARTER_WIDTH = WORD_ADDRESS_WIDTH - ROW_WIDTH;  // row quarter of a bank word
 
   // PATH ARITHMETIC
   // Positions stay below 2^27 in magnitude for every register value, so 29 bits leave a sign and a
@@ -27,7 +28,7 @@
 
   // SAMPLE TAG
   typedef struct packed {
-    logic [2:0] bank;           // bank of the first pixel
+    logic [1:0] bank;           // bank of the first pixel
     logic [2:0] column;         // byte of the first pixel
     logic       first_inside;
     logic       second_inside;
diff -ruN a/rtl/lde_sram_256x64.sv b/rtl/lde_sram_256x64.sv
--- a/rtl/lde_sram_256x64.sv	2026-12-26 21:55:52.907487713 +0000
+++ b/rtl/lde_sram_256x64.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,36 +0,0 @@
-// Single-port 256 x 64 bank on the kit's SRAM macro.
-module lde_sram_256x64 (
-  input  logic        clk,
-  input  logic        enable,
-  input  logic        write,
-  input  logic [7:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
-);
-
-  logic read;
-
-  assign read = ~write;
-
-  // MACRO, BIST PORT TIED OFF
-  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
-    .A_CLK(clk),
-    .A_MEN(enable),
-    .A_WEN(write),
-    .A_REN(read),
-    .A_ADDR(address),
-    .A_DIN(write_data),
-    .A_DLY(1'b1),
-    .A_DOUT(read_data),
-    .A_BM({64{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(8'd0),
-    .A_BIST_DIN(64'd0),
-    .A_BIST_BM(64'd0)
-  );
-
-endmodule
diff -ruN a/rtl/lde_sram_512x64.sv b/rtl/lde_sram_512x64.sv
--- a/rtl/lde_sram_512x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lde_sram_512x64.sv	2026-12-26 21:56:16.371789210 +0000
@@ -0,0 +1,36 @@
+// Single-port 512 x 64 bank on the kit's SRAM macro.
+module lde_sram_512x64 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [8:0]  address,
+  input  logic [63:0] write_data,
+  output logic [63:0] read_data
+);
+
+  logic read;
+
+  assign read = ~write;
+
+  // MACRO, BIST PORT TIED OFF
+  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(enable),
+    .A_WEN(write),
+    .A_REN(read),
+    .A_ADDR(address),
+    .A_DIN(write_data),
+    .A_DLY(1'b1),
+    .A_DOUT(read_data),
+    .A_BM({64{1'b1}}),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(9'd0),
+    .A_BIST_DIN(64'd0),
+    .A_BIST_BM(64'd0)
+  );
+
+endmodule
diff -ruN a/tb/lde_tb.sv b/tb/lde_tb.sv
--- a/tb/lde_tb.sv	2026-12-26 21:55:52.909835427 +0000
+++ b/tb/lde_tb.sv	2026-12-26 21:56:21.472573553 +0000
@@ -19,9 +19,9 @@
   localparam bit [7:0] A_MIN_SEPARATION     = 8'h34;
   localparam bit [7:0] A_THRESHOLD          = 8'h38;
 
-  // ID of revision D
+  // ID of revision F
   localparam bit [15:0] ID_BLOCK_CODE  = 16'h4C44;
-  localparam bit [7:0]  ID_STEPPING    = 8'h01;    // 0 before revision D
+  localparam bit [7:0]  ID_STEPPING    = 8'h03;    // 0 before revision D, 1 in D, 2 in E
   localparam bit [7:0]  ID_MAP_VERSION = 8'h01;
   localparam bit [31:0] ID_VALUE       = {ID_BLOCK_CODE, ID_STEPPING, ID_MAP_VERSION};
 
@@ -2130,8 +2130,8 @@
   task automatic id_read(string tag);
     bit [31:0] value;
     read_reg(A_ID, value);
-    if (op_rresp !== OKAY || value !== 32'h4C44_0101)
-      fail($sformatf("ID %s: got %h resp %b, by hand 4c440101 resp 00", tag, value, op_rresp));
+    if (op_rresp !== OKAY || value !== 32'h4C44_0301)
+      fail($sformatf("ID %s: got %h resp %b, by hand 4c440301 resp 00", tag, value, op_rresp));
   endtask
 
   task automatic id_writes(string tag, bit [31:0] data);
@@ -2153,7 +2153,7 @@
 
     // after reset
     id_read("after reset");
-    pass_check("ID reads 4C44_0101 after reset, OKAY");
+    pass_check("ID reads 4C44_0301 after reset, OKAY");
 
     // writes under every strobe pattern
     id_writes("after reset", ~ID_VALUE);
@@ -2183,7 +2183,7 @@
     if (images_done != 1 || exp_beats.size() != 0) fail("image results not all accepted: weak test");
     id_read("after a sweep");
     check_all_regs();
-    pass_check("ID reads 4C44_0101 during a sweep, after 16 writes in it, and once the image's results were all accepted");
+    pass_check("ID reads 4C44_0301 during a sweep, after 16 writes in it, and once the image's results were all accepted");
   endtask
 
   // TEST: RANDOM START
