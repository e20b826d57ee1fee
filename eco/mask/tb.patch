--- a/tb/gandak_trg_tb.sv
+++ b/tb/gandak_trg_tb.sv
@@ -16,6 +16,9 @@
     localparam int FLAG_FIGURES = 4;
     localparam int FLAG_EVENT_TIME = 8;
     localparam int FLAG_AXI_RESET = 16;
+    localparam int FLAG_MASK = 32;
+    localparam int FLAG_MASK_STOPPED = 64;
+    localparam int FLAG_MASK_LIVE = 128;
 
     localparam int CUT_NONE = 0;
     localparam int CUT_RESET_BEAT = 1;
@@ -50,6 +53,7 @@
     localparam int F_COUNTERS = 17;
     localparam int F_STATUS = 24;
     localparam int F_BUSY_TOWERS = 25;
+    localparam int F_MASK = 26;
 
     // Registers
     localparam logic [15:0] A_ID = 16'h0000;
@@ -62,6 +66,7 @@
     localparam logic [15:0] A_DROPPED = 16'h0020;
     localparam logic [15:0] A_PARITY = 16'h0024;
     localparam logic [15:0] A_FRAMING = 16'h0028;
+    localparam logic [15:0] A_TILE_MASK = 16'h0030;
     localparam logic [15:0] A_TABLE = 16'h8000;
 
     localparam int OKAY = 0;
@@ -72,13 +77,15 @@
     localparam int CORE_RESET_CYCLES = 32;
     localparam int AXI_RESET_CYCLES = 16;
     localparam int AXI_TIMEOUT = 2000;
+    localparam int MASK_ROWS = 64;
 
     reg [96:0] beats [0:MAX_BEATS-1];
     reg [223:0] maps [0:MAX_MAPS-1];
-    reg [79:0] words [0:MAX_WORDS-1];
+    reg [95:0] words [0:MAX_WORDS-1];
     reg [1023:0] segments [0:MAX_SEGMENTS-1];
     reg [63:0] roads [0:TABLES*TABLE_WORDS-1];
     reg [63:0] shadow [0:TABLE_WORDS-1];
+    reg [135:0] mask_rows [0:MASK_ROWS-1];
 
     // Ports
     reg core_clk = 1'b0;
@@ -372,6 +379,21 @@
     reg [15:0] last_word = '0;
     bit last_word_known = 1'b0;
     int map_ready_low = 0;
+    reg [15:0] word_seen [0:MAX_WORDS-1];
+    // Words live_start up to live_end may split between the masks before and after a write
+    int live_start = 0;
+    int live_end = 0;
+
+    function automatic bit split_word(input logic [15:0] seen, input logic [15:0] new_word,
+                                      input logic [15:0] old_word);
+        logic [16:0] low;
+        for (int towers = 0; towers <= 16; towers++) begin
+            low = (17'h1 << towers) - 17'h1;
+            if (seen === ((old_word & low[15:0]) | (new_word & ~low[15:0])))
+                return 1'b1;
+        end
+        return 1'b0;
+    endfunction
 
     always @(posedge core_clk) begin : word_monitor
         int next;
@@ -386,9 +408,15 @@
                 fail("veto_valid while the core is in reset");
             if (next >= (mon_jump_id != mon_jump_seen ? mon_jump_end : mon_end))
                 fail($sformatf("unexpected veto word %04h after word %0d", veto_word, next));
-            if (veto_word !== words[next][15:0])
+            if (next >= live_start && next < live_end) begin
+                if (!split_word(veto_word, words[next][15:0], words[next][95:80]))
+                    fail($sformatf("veto word %0d is %04h, the model expects %04h after the mask write, %04h before",
+                                   next, veto_word, words[next][15:0], words[next][95:80]));
+            end else if (veto_word !== words[next][15:0]) begin
                 fail($sformatf("veto word %0d is %04h, the model expects %04h", next, veto_word, words[next][15:0]));
+            end
             word_cycle[next] <= cycle;
+            word_seen[next] <= veto_word;
             next = next + 1;
             last_word <= veto_word;
             last_word_known <= 1'b1;
@@ -654,6 +682,46 @@
             fail($sformatf("%s: write to %04h answered %0d, expected %0d", what, address, response, expected));
     endtask
 
+    // Tile mask, as the bench last wrote it
+    logic [95:0] mask_now = '0;
+    // ACCEPTED_TOWERS seen above the model's count, from words split by a mask write
+    int accepted_adjust = 0;
+
+    task automatic read_mask(output logic [95:0] value);
+        logic [31:0] data;
+        for (int register = 0; register < 3; register++) begin
+            reg_read(A_TILE_MASK + 16'(4 * register), data);
+            value[32*register +: 32] = data;
+        end
+    endtask
+
+    task automatic expect_mask(input logic [95:0] expected, input string what);
+        logic [95:0] value;
+        read_mask(value);
+        if (value !== expected)
+            fail($sformatf("%s: the tile mask reads %024h, expected %024h", what, value, expected));
+    endtask
+
+    task automatic write_mask(input logic [95:0] value);
+        for (int register = 0; register < 3; register++)
+            reg_write(A_TILE_MASK + 16'(4 * register), value[32*register +: 32]);
+        mask_now = value;
+    endtask
+
+    function automatic logic [95:0] mask_merge(input logic [95:0] value, input int register,
+                                               input logic [31:0] data, input logic [3:0] strobe);
+        logic [95:0] result;
+        result = value;
+        for (int position = 0; position < 4; position++)
+            if (strobe[position])
+                result[32*register + 8*position +: 8] = data[8*position +: 8];
+        return result;
+    endfunction
+
+    function automatic logic [95:0] segment_mask(input int segment);
+        return {field(segment, F_MASK + 2), field(segment, F_MASK + 1), field(segment, F_MASK)};
+    endfunction
+
     function automatic logic [15:0] road_address(input int lane, input int road, input bit high);
         return A_TABLE + 16'(lane * 'h1000 + road * 8 + (high ? 4 : 0));
     endfunction
@@ -721,8 +789,11 @@
         repeat (core_cycles) @(negedge core_clk);
         core_rst_n = 1'b1;
         axi_rst_n = 1'b1;
-        if (core)
+        if (core) begin
             running = 1'b0;
+            mask_now = '0;
+            accepted_adjust = 0;
+        end
     endtask
 
     // Returns in the first cycle after both domains have left reset
@@ -743,6 +814,7 @@
         expect_read(A_CONTROL, 32'h0, "control after core reset");
         for (int index = 0; index < 7; index++)
             expect_read(A_EVENTS + 16'(4 * index), 32'h0, "counter after core reset");
+        expect_mask('0, "tile mask after core reset");
     endtask
 
     task automatic core_reset_with_neighbours(input int core_cycles);
@@ -807,12 +879,19 @@
 
     task automatic check_counters(input int segment, input string what);
         logic [31:0] data;
+        logic [31:0] expected;
         for (int index = 0; index < 7; index++) begin
             reg_read(A_EVENTS + 16'(4 * index), data);
-            if (data !== field(segment, F_COUNTERS + index))
+            expected = field(segment, F_COUNTERS + index);
+            if (index == 1)
+                expected = expected + 32'(accepted_adjust);
+            if (index == 2)
+                expected = expected - 32'(accepted_adjust);
+            if (data !== expected)
                 fail($sformatf("%s: counter %04h reads %0d, the model expects %0d", what, A_EVENTS + 16'(4 * index),
-                               data, field(segment, F_COUNTERS + index)));
+                               data, expected));
         end
+        expect_mask(segment_mask(segment), what);
         reg_read(A_STATUS, data);
         if (data[1] !== field(segment, F_STATUS) >> 1)
             fail($sformatf("%s: STATUS reads %08h, FRAME_LOST expected %0d", what, data, field(segment, F_STATUS) >> 1));
@@ -919,6 +998,77 @@
         end
     endtask
 
+    task automatic wait_maps_held(input int count, input int limit);
+        longint start;
+        start = cycle;
+        while (maps_taken - words_seen < count) begin
+            @(negedge core_clk);
+            if (cycle - start > limit)
+                fail($sformatf("%0d maps held while stopped, expected %0d", maps_taken - words_seen, count));
+        end
+    endtask
+
+    // Mask write in mid-run, timed from the first event's latency to fall among the
+    // tower decisions of the cut frame
+    longint live_complete = 0;
+    longint live_answered = 0;
+
+    task automatic live_write(input int segment);
+        int latency;
+        int frame;
+        bit first;
+        logic [95:0] value;
+        wait_words(field(segment, F_WORD_START) + 1, event_limit() * 2);
+        latency = int'(word_cycle[field(segment, F_WORD_START)] - frame_last_cycle[0]);
+        frame = field(segment, F_CUT_FRAME);
+        wait_frames(frame + 1, event_limit() * (frame + 2));
+        while (cycle < frame_last_cycle[frame] + latency - field(segment, F_CUT_OFFSET))
+            @(negedge core_clk);
+        value = segment_mask(segment);
+        first = 1'b1;
+        for (int register = 0; register < 3; register++) begin
+            if (value[32*register +: 32] !== mask_now[32*register +: 32]) begin
+                reg_write(A_TILE_MASK + 16'(4 * register), value[32*register +: 32]);
+                if (first)
+                    live_complete = aw_edge > w_edge ? aw_edge : w_edge;
+                first = 1'b0;
+                live_answered = b_edge;
+            end
+        end
+        if (first)
+            fail("the live mask write changes nothing");
+        mask_now = value;
+    endtask
+
+    // Words before the write became complete use the old mask, frames ended after its
+    // response the new one, and a word in between splits in tower order
+    task automatic live_check(input int segment);
+        int first;
+        int outcomes [0:2];
+        logic [15:0] seen;
+        logic [15:0] new_word;
+        logic [15:0] old_word;
+        first = field(segment, F_WORD_START);
+        outcomes = '{default: 0};
+        for (int index = first; index < field(segment, F_WORD_END); index++) begin
+            seen = word_seen[index];
+            new_word = words[index][15:0];
+            old_word = words[index][95:80];
+            if (word_cycle[index] < live_complete && seen !== old_word)
+                fail($sformatf("veto word %0d is %04h before the mask write was complete, the old mask gives %04h",
+                               index, seen, old_word));
+            if (frame_last_cycle[index - first] > live_answered && seen !== new_word)
+                fail($sformatf("veto word %0d is %04h for a frame after the mask write, the new mask gives %04h",
+                               index, seen, new_word));
+            if (old_word != new_word)
+                outcomes[seen == old_word ? 0 : (seen == new_word ? 2 : 1)]++;
+            accepted_adjust += $countones(seen) - $countones(new_word);
+        end
+        $display("mask written in mid-run: %0d words with the old mask, %0d split, %0d with the new",
+                 outcomes[0], outcomes[1], outcomes[2]);
+        live_end = 0;
+    endtask
+
     // One segment of the case: its table, beats, maps and words, then its cut
     task automatic run_segment(input int segment, input bit last_segment);
         int flags;
@@ -933,14 +1083,36 @@
             core_reset_with_neighbours(CORE_RESET_CYCLES + 8);
         if (field(segment, F_TABLE) != loaded_table)
             load_table(field(segment, F_TABLE));
+        if (flags & (FLAG_MASK | FLAG_MASK_STOPPED)) begin
+            if (running)
+                set_run(1'b0);
+            poll_idle(field(segment, F_WORD_START));
+        end
+        if (flags & FLAG_MASK) begin
+            write_mask(segment_mask(segment));
+            expect_mask(mask_now, "mask written while idle");
+        end
+        if (flags & FLAG_MASK_LIVE) begin
+            live_start = field(segment, F_WORD_START);
+            live_end = field(segment, F_WORD_END);
+        end
         trk_gap_pct = field(segment, F_GAP_PCT);
         map_mode = field(segment, F_MAP_MODE);
         map_delay = field(segment, F_MAP_DELAY) + (map_mode == MAP_LATE ? 512 * road_cycles : 0);
         trk_forbid_from = running ? MAX_BEATS : 0;
         frame_trk_longest = '{default: 0};
         point_sources(segment);
+        if (flags & FLAG_MASK_STOPPED) begin
+            // Both map entries fill while stopped, then the mask changes under them
+            wait_maps_held(field(segment, F_FRAMES) < 2 ? field(segment, F_FRAMES) : 2, event_limit());
+            poll_idle(field(segment, F_WORD_START));
+            write_mask(segment_mask(segment));
+            expect_mask(mask_now, "mask written while stopped with maps held");
+        end
         if (!running)
             set_run(1'b1);
+        if (flags & FLAG_MASK_LIVE)
+            live_write(segment);
 
         if (kind == CUT_RESET_BEAT) begin
             trk_end = field(segment, F_BEAT_START) + 32 * field(segment, F_CUT_FRAME) + field(segment, F_CUT_BEAT) + 1;
@@ -1006,6 +1178,8 @@
         end
 
         wait_words(field(segment, F_WORD_END), event_limit() * (field(segment, F_FRAMES) + 2));
+        if (flags & FLAG_MASK_LIVE)
+            live_check(segment);
         if (kind >= CUT_STOP_CAPTURE) begin
             poll_idle(field(segment, F_WORD_END));
             read_road(refused, value);
@@ -1055,7 +1229,7 @@
         int index;
 
         reg_read(A_ID, data);
-        if (data[31:8] !== 24'h475401 || data[7:0] < 2 || data[7:0] > 4)
+        if (data[31:8] !== 24'h475402 || data[7:0] < 2 || data[7:0] > 4)
             fail($sformatf("ID reads %08h", data));
         expect_write(A_ID, 32'h0, 4'hF, OKAY, "write to ID");
         expect_read(A_ID, data, "ID after a write");
@@ -1086,7 +1260,7 @@
             case (number)
                 0: address = 16'h000C;
                 1: address = 16'h002C;
-                2: address = 16'h0030;
+                2: address = 16'h003C;
                 3: address = 16'h0100;
                 4: address = 16'h4000;
                 5: address = 16'h7FFC;
@@ -1173,6 +1347,57 @@
         read_road(index, value);
         if (value !== shadow[index])
             fail("road after a write and read together");
+
+        test_mask_registers();
+    endtask
+
+    // Tile mask registers: strobes against the model, then CLEAR, RUN and both resets
+    task automatic test_mask_registers();
+        int rows;
+        int response;
+        logic [95:0] value;
+        logic [31:0] data;
+        logic [15:0] address;
+        rows = 0;
+        while (rows < MASK_ROWS && mask_rows[rows][37:36] !== 2'd3) begin
+            address = A_TILE_MASK + 16'(4 * mask_rows[rows][37:36]) + 16'(mask_rows[rows][39:38]);
+            expect_write(address, mask_rows[rows][31:0], mask_rows[rows][35:32], OKAY, "mask write");
+            expect_mask(mask_rows[rows][135:40], $sformatf("mask write %0d, %08h to %04h with strobe %h", rows,
+                        mask_rows[rows][31:0], address, mask_rows[rows][35:32]));
+            rows++;
+        end
+        if (rows == 0)
+            fail("no mask register writes");
+        mask_now = mask_rows[rows - 1][135:40];
+        $display("tile mask: %0d writes read back", rows);
+
+        value = {$urandom, $urandom, $urandom};
+        write_mask(value);
+        axi_read(A_TILE_MASK + 16'h7, data, response);
+        if (response != OKAY || data !== value[63:32])
+            fail($sformatf("mask read with address bits 1:0 set: %08h, answered %0d", data, response));
+        expect_write(A_CONTROL, 32'h2, 4'hF, OKAY, "CLEAR");
+        expect_mask(value, "mask after CLEAR");
+
+        // Never refused, running or not
+        set_run(1'b1);
+        value[31:0] = ~value[31:0];
+        expect_write(A_TILE_MASK, value[31:0], 4'hF, OKAY, "mask write while running");
+        mask_now = value;
+        expect_mask(value, "mask written while running");
+        set_run(1'b0);
+
+        together(A_TILE_MASK + 16'h8, ~value[95:64], A_TILE_MASK + 16'h8, 0, 0, data);
+        if (data !== ~value[95:64])
+            fail("mask read completing with its write did not see it");
+        value[95:64] = ~value[95:64];
+        mask_now = value;
+
+        // An AXI reset keeps the mask, a core reset clears it
+        pulse_resets(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
+        wait_out_of_reset();
+        expect_mask(value, "mask after an AXI reset");
+        core_reset_with_neighbours(CORE_RESET_CYCLES);
     endtask
 
     // CLEAR against the increments of one event
@@ -1391,6 +1616,103 @@
         $display("split writes across a core reset: 8 answered SLVERR");
     endtask
 
+    // Minimum-length resets in every cycle of a mask write
+    task automatic test_reset_mask();
+        int duration;
+        int trials;
+        int outcomes [0:2];
+        longint start;
+        write_mask({$urandom, $urandom, $urandom});
+        start = cycle;
+        reg_write(A_TILE_MASK, mask_now[31:0]);
+        duration = int'(cycle - start);
+        trials = 0;
+        outcomes = '{default: 0};
+        for (int kind = 0; kind < 3; kind++) begin
+            for (int offset = -2; offset <= duration + 2; offset++) begin
+                bit core;
+                bit axi;
+                int register;
+                int response;
+                logic [3:0] strobe;
+                logic [31:0] data;
+                logic [95:0] old_value;
+                logic [95:0] new_value;
+                logic [95:0] expected;
+                logic [95:0] seen;
+                reset_trial_kinds(kind, core, axi);
+                if (mask_now == '0)
+                    write_mask({$urandom, $urandom, $urandom});
+                register = $urandom_range(2);
+                strobe = 4'($urandom_range(15, 1));
+                data = $urandom;
+                old_value = mask_now;
+                new_value = mask_merge(old_value, register, data, strobe);
+                wait_core($urandom_range(3));
+                response = LOST;
+                fork
+                    begin
+                        if (offset < 0)
+                            wait_core(-offset);
+                        axi_write_ex(A_TILE_MASK + 16'(4 * register), data, strobe, $urandom_range(1),
+                                     $urandom_range(1), $urandom_range(2), response);
+                    end
+                    begin
+                        if (offset > 0)
+                            wait_core(offset);
+                        pulse_resets(core, axi, 2 * AXI_RESET_CYCLES);
+                    end
+                join
+                wait_out_of_reset();
+                // First access after the reset, in its first cycle
+                read_mask(seen);
+                if (response == DECERR || (response == SLVERR && !core))
+                    fail($sformatf("mask reset trial %0d/%0d: write answered %0d", kind, offset, response));
+                if (!axi && response == LOST)
+                    fail($sformatf("mask reset trial %0d/%0d: write lost without an AXI reset", kind, offset));
+                if (core) begin
+                    // Only a write taken wholly after the core reset survives it
+                    expected = '0;
+                    if (response == OKAY && aw_edge > core_reset_ended && w_edge > core_reset_ended)
+                        expected = mask_merge('0, register, data, strobe);
+                    else if (response == OKAY && !(aw_edge < core_reset_began && w_edge < core_reset_began))
+                        fail($sformatf("mask reset trial %0d/%0d: a write taken across the core reset was answered OKAY",
+                                       kind, offset));
+                    if (seen !== expected)
+                        fail($sformatf("mask reset trial %0d/%0d: mask reads %024h after a core reset, expected %024h",
+                                       kind, offset, seen, expected));
+                end else if (response == OKAY && seen !== new_value) begin
+                    fail($sformatf("mask reset trial %0d/%0d: write answered OKAY but the mask reads %024h, expected %024h",
+                                   kind, offset, seen, new_value));
+                end else if (seen !== old_value && seen !== new_value) begin
+                    fail($sformatf("mask reset trial %0d/%0d: mask reads %024h, neither old %024h nor new %024h",
+                                   kind, offset, seen, old_value, new_value));
+                end
+                mask_now = seen;
+                outcomes[response == OKAY ? 0 : (response == SLVERR ? 1 : 2)]++;
+                trials++;
+            end
+        end
+        $display("reset trials on a mask write: %0d (OKAY %0d, SLVERR %0d, lost %0d)", trials, outcomes[0],
+                 outcomes[1], outcomes[2]);
+    endtask
+
+    // Release 1.3 items that follow a run's own segments
+    task automatic run_mask_items(input string folder);
+        segments[0] = '1;
+        $readmemh({folder, "mask/", test, ".beats.hex"}, beats);
+        $readmemh({folder, "mask/", test, ".maps.hex"}, maps);
+        $readmemh({folder, "mask/", test, ".words.hex"}, words);
+        $readmemh({folder, "mask/", test, ".segments.hex"}, segments);
+        segment_count = 0;
+        while (segment_count < MAX_SEGMENTS && segments[segment_count][31:0] !== 32'hFFFF_FFFF)
+            segment_count++;
+        if (segment_count == 0)
+            fail($sformatf("no tile mask cases for test %s", test));
+        $display("tile mask items: %0d segments", segment_count);
+        run_segments();
+    endtask
+
     task automatic rerun_event(input int segment);
         if (!running)
             set_run(1'b1);
@@ -1506,18 +1828,25 @@
         match_units = id[7:0];
         road_cycles = match_units >= 4 ? 1 : 2;
         $display("test %s, seed %0d, period %.3f ns, %0d match units", test, seed, period_ns, match_units);
+        expect_mask('0, "tile mask after power-up");
         load_table(field(0, F_TABLE));
 
         case (test)
             "axi_registers": begin
+                $readmemh({folder, "mask/registers.hex"}, mask_rows);
                 test_registers();
                 load_table(field(0, F_TABLE));
                 test_clear_race(0);
             end
-            "reset_write": test_reset_write();
+            "reset_write": begin
+                test_reset_write();
+                test_reset_mask();
+            end
             "reset_read": test_reset_read(0);
             default: run_segments();
         endcase
+        if (test == "core_reset" || test == "stop" || test == "edges" || test == "maps")
+            run_mask_items(folder);
 
         wait_core(16);
         if (aw_taken || w_taken || ar_taken)
