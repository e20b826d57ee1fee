
--- a/rtl/gt_table_engine.v
+++ b/rtl/gt_table_engine.v
@@ -47,7 +47,8 @@
     wire [8:0]  road = address[9:1];
     wire        high_half = address[0];
     wire [12:0] offset = address[12:0];
-    wire        known_register = (offset <= 13'd2) | ((offset >= 13'd4) & (offset <= 13'd10));
+    wire        known_register = (offset <= 13'd2) | ((offset >= 13'd4) & (offset <= 13'd10))
+                               | ((offset >= 13'd12) & (offset <= 13'd14));
 
     // Decode of a new request
     // alive is 1 one cycle after reset ends, so the front end never answers
@@ -106,7 +107,7 @@
         cmd_table <= table_access;
         cmd_lane <= lane;
         cmd_index <= table_access ? road : offset[8:0];
-        cmd_data <= table_access ? {write_data, holding} : {31'd0, write_strobe[0], write_data};
+        cmd_data <= table_access ? {write_data, holding} : {28'd0, write_strobe, write_data};
     end
 
 endmodule

--- a/rtl/mu4/gandak_trg.v
+++ b/rtl/mu4/gandak_trg.v
@@ -429,6 +429,14 @@
     wire       event_increment;
     wire [4:0] accepted_increment;
 
+    // Tile mask
+    // Masked tiles count as not hit at the decision's input alone, so both
+    // map entries and the map ports' input paths stay as they are, and a map
+    // taken while the block was stopped is judged with the mask of its towers'
+    // decision.
+    wire [95:0] tile_mask;
+    wire [95:0] decision_tile = head_tile & ~tile_mask;
+
     gt_decision u_decision (
         .clk                (core_clk),
         .reset              (core_reset_hub),
@@ -445,7 +453,7 @@
         .in_parity          (fit_parity),
         .forced             (merge_forced),
         .map_valid          (map_available),
-        .map_tile           (head_tile),
+        .map_tile           (decision_tile),
         .map_cell           (head_cell),
         .veto_word          (veto_word),
         .veto_valid         (veto_valid),
@@ -479,8 +487,9 @@
         .cmd_write          (hub_cmd_write),
         .cmd_table          (hub_cmd_table),
         .cmd_index          (hub_cmd_index),
-        .cmd_control        (hub_cmd_data[1:0]),
-        .cmd_strobe         (hub_cmd_data[32]),
+        .cmd_write_data     (hub_cmd_data[31:0]),
+        .cmd_strobe         (hub_cmd_data[35:32]),
+        .tile_mask          (tile_mask),
         .answer_valid       (answer_valid),
         .answer_data        (answer_data),
         .run                (run),

--- a/rtl/mu4/gt_register_file.v
+++ b/rtl/mu4/gt_register_file.v
@@ -4,8 +4,8 @@
 // clear keeps that cycle's increment.
 //
 // The faster grade's register file. It differs from rtl/gt_register_file.v of
-// release 1.0 only in its counters, each of which sits behind a clock gate
-// that opens on its increment, the clear and reset.
+// release 1.0 in its counters, each of which sits behind a clock gate that
+// opens on its increment, the clear and reset, and in release 1.3's tile mask.
 module gt_register_file #(
     parameter MATCH_UNITS = 4
 ) (
@@ -17,11 +17,13 @@
     input  wire        cmd_write,
     input  wire        cmd_table,
     input  wire [8:0]  cmd_index,
-    input  wire [1:0]  cmd_control,
-    input  wire        cmd_strobe,
+    input  wire [31:0] cmd_write_data,
+    input  wire [3:0]  cmd_strobe,
     output wire        answer_valid,
     output wire [31:0] answer_data,
 
+    output wire [95:0] tile_mask,
+
     output reg         run,
     input  wire        idle,
     input  wire        frame_lost,
@@ -36,7 +38,7 @@
 
     localparam integer UNITS_NUMBER = MATCH_UNITS;
     localparam [7:0]  UNITS = UNITS_NUMBER[7:0];
-    localparam [31:0] IDENTIFICATION = {16'h4754, 8'h01, UNITS};
+    localparam [31:0] IDENTIFICATION = {16'h4754, 8'h02, UNITS};
 
     // Word offsets
     localparam [8:0] ID = 9'd0;
@@ -49,9 +51,12 @@
     localparam [8:0] DROPPED_SURVIVORS = 9'd8;
     localparam [8:0] PARITY_ERRORS = 9'd9;
     localparam [8:0] FRAMING_ERRORS = 9'd10;
+    localparam [8:0] TILE_MASK0 = 9'd12;
+    localparam [8:0] TILE_MASK1 = 9'd13;
+    localparam [8:0] TILE_MASK2 = 9'd14;
 
     wire register_command = cmd_valid & ~cmd_table;
-    wire control_write = register_command & cmd_write & (cmd_index == CONTROL) & cmd_strobe;
+    wire control_write = register_command & cmd_write & (cmd_index == CONTROL) & cmd_strobe[0];
 
     // Counter clear, one cycle after its command
     // The counters' next-state logic then sees a single register instead of
@@ -64,7 +69,7 @@
         if (reset)
             clear <= 1'b0;
         else
-            clear <= control_write & cmd_control[1];
+            clear <= control_write & cmd_write_data[1];
     end
 
     // Control
@@ -72,7 +77,7 @@
         if (reset)
             run <= 1'b0;
         else if (control_write)
-            run <= cmd_control[0];
+            run <= cmd_write_data[0];
     end
 
     // Counters
@@ -155,6 +160,37 @@
             framing_errors <= (clear ? 32'd0 : framing_errors) + {31'd0, framing_error};
     end
 
+    // Tile mask
+    // One gate per byte, so that a byte write needs no hold mux and no gate
+    // drives more than eight flops.
+    genvar mask_byte;
+    generate
+        for (mask_byte = 0; mask_byte < 12; mask_byte = mask_byte + 1) begin : g_tile_mask
+            localparam [8:0] WORD = TILE_MASK0 + mask_byte / 4;
+            localparam integer LANE = mask_byte % 4;
+
+            wire byte_write = register_command & cmd_write & (cmd_index == WORD) & cmd_strobe[LANE];
+            wire mask_clk;
+            reg [7:0] mask;
+
+            gt_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (reset | byte_write),
+                .test_enable (scan_mode),
+                .gated_clk   (mask_clk)
+            );
+
+            always @(posedge mask_clk) begin
+                if (reset)
+                    mask <= 8'd0;
+                else
+                    mask <= cmd_write_data[8*LANE +: 8];
+            end
+
+            assign tile_mask[8*mask_byte +: 8] = mask;
+        end
+    endgenerate
+
     // Answer
     wire [31:0] read_data = ({32{cmd_index == ID}} & IDENTIFICATION)
                           | ({32{cmd_index == CONTROL}} & {31'd0, run})
@@ -165,7 +201,10 @@
                           | ({32{cmd_index == SURVIVORS}} & survivors)
                           | ({32{cmd_index == DROPPED_SURVIVORS}} & dropped_survivors)
                           | ({32{cmd_index == PARITY_ERRORS}} & parity_errors)
-                          | ({32{cmd_index == FRAMING_ERRORS}} & framing_errors);
+                          | ({32{cmd_index == FRAMING_ERRORS}} & framing_errors)
+                          | ({32{cmd_index == TILE_MASK0}} & tile_mask[31:0])
+                          | ({32{cmd_index == TILE_MASK1}} & tile_mask[63:32])
+                          | ({32{cmd_index == TILE_MASK2}} & tile_mask[95:64]);
 
     assign answer_valid = register_command;
     assign answer_data = {32{register_command & ~cmd_write}} & read_data;
