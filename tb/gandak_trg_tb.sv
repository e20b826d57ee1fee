`timescale 1ns/1ps
// Self-checking top-level testbench of gandak_trg
module gandak_trg_tb;

    // Case data from the reference model
    localparam int MAX_BEATS = 4096;
    localparam int MAX_MAPS = 256;
    localparam int MAX_WORDS = 256;
    localparam int MAX_SEGMENTS = 16;
    localparam int MAX_FRAMES = 128;
    localparam int TABLE_WORDS = 4096;
    localparam int TABLES = 8;

    localparam int FLAG_RESET_BEFORE = 1;
    localparam int FLAG_COUNTERS = 2;
    localparam int FLAG_FIGURES = 4;
    localparam int FLAG_EVENT_TIME = 8;
    localparam int FLAG_AXI_RESET = 16;

    localparam int CUT_NONE = 0;
    localparam int CUT_RESET_BEAT = 1;
    localparam int CUT_RESET_MERGE = 2;
    localparam int CUT_STOP_CAPTURE = 3;
    localparam int CUT_STOP_SWEEP = 4;
    localparam int CUT_STOP_MERGE = 5;

    localparam int MAP_EARLY = 0;
    localparam int MAP_LATE = 1;
    localparam int MAP_RANDOM = 2;
    localparam int MAP_AT = 3;

    // Segment record fields
    localparam int F_BEAT_START = 0;
    localparam int F_BEAT_END = 1;
    localparam int F_FRAMES = 2;
    localparam int F_MAP_START = 3;
    localparam int F_MAP_END = 4;
    localparam int F_WORD_START = 5;
    localparam int F_WORD_END = 6;
    localparam int F_TABLE = 7;
    localparam int F_FLAGS = 8;
    localparam int F_CUT_KIND = 9;
    localparam int F_CUT_FRAME = 10;
    localparam int F_CUT_BEAT = 11;
    localparam int F_CUT_OFFSET = 12;
    localparam int F_GAP_PCT = 13;
    localparam int F_MAP_MODE = 14;
    localparam int F_MAP_DELAY = 15;
    localparam int F_AXI_RESET_WORD = 16;
    localparam int F_COUNTERS = 17;
    localparam int F_STATUS = 24;
    localparam int F_BUSY_TOWERS = 25;

    // Registers
    localparam logic [15:0] A_ID = 16'h0000;
    localparam logic [15:0] A_CONTROL = 16'h0004;
    localparam logic [15:0] A_STATUS = 16'h0008;
    localparam logic [15:0] A_EVENTS = 16'h0010;
    localparam logic [15:0] A_ACCEPTED = 16'h0014;
    localparam logic [15:0] A_VETOED = 16'h0018;
    localparam logic [15:0] A_SURVIVORS = 16'h001C;
    localparam logic [15:0] A_DROPPED = 16'h0020;
    localparam logic [15:0] A_PARITY = 16'h0024;
    localparam logic [15:0] A_FRAMING = 16'h0028;
    localparam logic [15:0] A_TABLE = 16'h8000;

    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int DECERR = 3;
    localparam int LOST = -1;

    localparam int CORE_RESET_CYCLES = 32;
    localparam int AXI_RESET_CYCLES = 16;
    localparam int AXI_TIMEOUT = 2000;

    reg [96:0] beats [0:MAX_BEATS-1];
    reg [223:0] maps [0:MAX_MAPS-1];
    reg [79:0] words [0:MAX_WORDS-1];
    reg [1023:0] segments [0:MAX_SEGMENTS-1];
    reg [63:0] roads [0:TABLES*TABLE_WORDS-1];
    reg [63:0] shadow [0:TABLE_WORDS-1];

    // Ports
    reg core_clk = 1'b0;
    reg axi_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg axi_rst_n = 1'b0;
    reg [95:0] trk_data = '0;
    reg trk_valid = 1'b0;
    reg trk_last = 1'b0;
    wire trk_ready;
    reg [95:0] map_tile = '0;
    reg [127:0] map_cell = '0;
    reg map_valid = 1'b0;
    wire map_ready;
    wire [15:0] veto_word;
    wire veto_valid;
    reg [15:0] s_axi_awaddr = '0;
    reg s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    reg [31:0] s_axi_wdata = '0;
    reg [3:0] s_axi_wstrb = '0;
    reg s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    reg s_axi_bready = 1'b0;
    reg [15:0] s_axi_araddr = '0;
    reg s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    reg s_axi_rready = 1'b0;
    reg [15:0] scan_in = '0;
    wire [15:0] scan_out;
    reg scan_en = 1'b0;
    reg scan_mode = 1'b0;

    gandak_trg dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .trk_data      (trk_data),
        .trk_valid     (trk_valid),
        .trk_last      (trk_last),
        .trk_ready     (trk_ready),
        .map_tile      (map_tile),
        .map_cell      (map_cell),
        .map_valid     (map_valid),
        .map_ready     (map_ready),
        .veto_word     (veto_word),
        .veto_valid    (veto_valid),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode)
    );

    string test = "workload";
    int seed = 1;
    real period_ns = 8.421;
    longint cycle = 0;
    bit checks_on = 1'b0;
    int match_units = 4;
    int road_cycles = 1;

    task automatic fail(input string reason);
        $display("BENCH FAIL: %s (test %s, core cycle %0d)", reason, test, cycle);
        $finish;
    endtask

    // Clocks: axi_clk rises with every second core_clk edge
    initial begin
        real high_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #(high_ns);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) cycle <= cycle + 1;

    // Bench copy of the reset synchronizers
    // The core adds one register after its synchronizer, so its registers
    // follow the pin one edge later than the AXI domain's.
    reg core_sync1 = 1'b1;
    reg core_sync2 = 1'b1;
    reg core_sync3 = 1'b1;
    reg core_sync4 = 1'b1;
    reg axi_sync1 = 1'b1;
    reg axi_sync2 = 1'b1;
    reg axi_sync3 = 1'b1;
    int core_held_run = 0;
    wire core_held = core_sync3 && core_sync4;
    wire axi_held = axi_sync2 && axi_sync3;
    wire core_running = !core_sync3 && !core_sync4;
    wire axi_running = !axi_sync2 && !axi_sync3;

    longint core_reset_began = -1;
    longint core_reset_ended = -1;

    always @(posedge core_clk) begin
        core_sync1 <= !core_rst_n;
        core_sync2 <= core_sync1;
        core_sync3 <= core_sync2;
        core_sync4 <= core_sync3;
        core_held_run <= core_held ? core_held_run + 1 : 0;
        if (core_held && core_held_run == 0)
            core_reset_began <= cycle;
        if (!core_held && core_held_run != 0)
            core_reset_ended <= cycle;
    end

    always @(posedge axi_clk) begin
        axi_sync1 <= !axi_rst_n;
        axi_sync2 <= axi_sync1;
        axi_sync3 <= axi_sync2;
    end

    function automatic int unsigned field(input int segment, input int index);
        return segments[segment][32*index +: 32];
    endfunction

    // Bench inputs to the block change only on falling core_clk edges, and
    // every handshake is sampled on a rising edge, so nothing races the block.

    // Tracker source
    int trk_ptr = 0;
    int trk_end = 0;
    int trk_gap_pct = 0;
    // Beats from this index on must wait while the block is stopped
    int trk_forbid_from = 0;
    int trk_jump_id = 0;
    int trk_jump_to = 0;
    int trk_jump_seen = 0;
    int seg_frames_taken = 0;
    bit trk_taken = 1'b0;
    longint frame_last_cycle [0:MAX_FRAMES-1];

    always @(posedge core_clk) begin
        trk_taken <= trk_valid && trk_ready;
        if (checks_on && trk_valid && trk_ready && trk_ptr >= trk_forbid_from)
            fail($sformatf("beat %0d taken while the block is stopped", trk_ptr));
    end

    always @(negedge core_clk) begin : tracker_source
        int next;
        next = trk_ptr;
        if (trk_taken) begin
            if (beats[next][96]) begin
                frame_last_cycle[seg_frames_taken] = cycle - 1;
                seg_frames_taken = seg_frames_taken + 1;
            end
            next = next + 1;
        end
        if (trk_jump_id != trk_jump_seen) begin
            trk_jump_seen = trk_jump_id;
            seg_frames_taken = 0;
            if (trk_valid && !trk_taken && next != trk_jump_to)
                fail("tracker source moved while a beat was offered");
            next = trk_jump_to;
        end
        if (!core_rst_n) begin
            trk_valid = 1'b0;
        end else if (trk_valid && !trk_taken) begin
            trk_valid = 1'b1;
        end else if (next < trk_end && $urandom_range(99) >= trk_gap_pct) begin
            trk_valid = 1'b1;
            trk_data = beats[next][95:0];
            trk_last = beats[next][96];
        end else begin
            trk_valid = 1'b0;
        end
        trk_ptr = next;
    end

    // trk_ready low time, read at the end of every frame
    // A low stretch is booked to the frame whose first beat ends it.
    longint trk_low_cycles = 0;
    int trk_low_run = 0;
    longint frame_trk_low [0:MAX_FRAMES-1];
    int frame_trk_longest [0:MAX_FRAMES-1];

    always @(posedge core_clk) begin : trk_ready_monitor
        if (core_running && !trk_ready) begin
            trk_low_cycles <= trk_low_cycles + 1;
            trk_low_run <= trk_low_run + 1;
        end else begin
            if (trk_low_run > frame_trk_longest[seg_frames_taken])
                frame_trk_longest[seg_frames_taken] <= trk_low_run;
            trk_low_run <= 0;
        end
        if (trk_valid && trk_ready && trk_last)
            frame_trk_low[seg_frames_taken] <= trk_low_cycles;
    end

    // Map source
    int map_ptr = 0;
    int map_end = 0;
    int map_mode = MAP_EARLY;
    int map_delay = 0;
    int map_jump_id = 0;
    int map_jump_to = 0;
    int map_jump_seen = 0;
    int map_seg_start = 0;
    int map_wait = -2;
    int maps_taken = 0;
    bit map_taken = 1'b0;

    always @(posedge core_clk)
        map_taken <= map_valid && map_ready;

    always @(negedge core_clk) begin : map_source
        int next;
        int index;
        bit allowed;
        next = map_ptr;
        if (map_taken) begin
            next = next + 1;
            map_wait = -2;
        end
        maps_taken = core_held ? 0 : maps_taken + int'(map_taken);
        if (map_jump_id != map_jump_seen) begin
            map_jump_seen = map_jump_id;
            if (map_valid && !map_taken && next != map_jump_to)
                fail("map source moved while a map was offered");
            next = map_jump_to;
            map_seg_start = map_jump_to;
            map_wait = -2;
        end
        index = next - map_seg_start;
        allowed = 1'b0;
        if (map_mode == MAP_EARLY) begin
            allowed = 1'b1;
        end else if (map_mode == MAP_LATE || map_mode == MAP_AT) begin
            allowed = seg_frames_taken > index && cycle >= frame_last_cycle[index] + map_delay;
        end else begin
            if (map_wait == -2)
                map_wait = ($urandom_range(1) == 0) ? -1 : int'($urandom_range(map_delay));
            if (map_wait == -1)
                allowed = 1'b1;
            else
                allowed = seg_frames_taken > index && cycle >= frame_last_cycle[index] + map_wait;
        end
        if (!core_rst_n) begin
            map_valid = 1'b0;
        end else if (map_valid && !map_taken) begin
            map_valid = 1'b1;
        end else if (next < map_end && allowed) begin
            map_valid = 1'b1;
            map_tile = maps[next][95:0];
            map_cell = maps[next][223:96];
        end else begin
            map_valid = 1'b0;
        end
        map_ptr = next;
    end

    // Veto-word monitor
    int mon_ptr = 0;
    int mon_end = 0;
    int mon_jump_id = 0;
    int mon_jump_to = 0;
    int mon_jump_end = 0;
    int mon_jump_seen = 0;
    int words_seen = 0;
    longint word_cycle [0:MAX_WORDS-1];
    reg [15:0] last_word = '0;
    bit last_word_known = 1'b0;
    int map_ready_low = 0;

    always @(posedge core_clk) begin : word_monitor
        int next;
        next = mon_ptr;
        if (mon_jump_id != mon_jump_seen) begin
            mon_jump_seen <= mon_jump_id;
            next = mon_jump_to;
            mon_end <= mon_jump_end;
        end
        if (checks_on && veto_valid) begin
            if (core_held)
                fail("veto_valid while the core is in reset");
            if (next >= (mon_jump_id != mon_jump_seen ? mon_jump_end : mon_end))
                fail($sformatf("unexpected veto word %04h after word %0d", veto_word, next));
            if (veto_word !== words[next][15:0])
                fail($sformatf("veto word %0d is %04h, the model expects %04h", next, veto_word, words[next][15:0]));
            word_cycle[next] <= cycle;
            next = next + 1;
            last_word <= veto_word;
            last_word_known <= 1'b1;
        end else if (checks_on && last_word_known && veto_word !== last_word && !core_sync1) begin
            fail($sformatf("veto_word changed to %04h between words", veto_word));
        end
        if (core_sync1)
            last_word_known <= 1'b0;
        words_seen <= core_held ? 0 : words_seen + int'(checks_on && veto_valid);
        mon_ptr <= next;
    end

    // Core-side port rules
    always @(posedge core_clk) begin : core_port_rules
        int held;
        if (checks_on) begin
            if (core_held && (trk_ready || map_ready))
                fail("trk_ready or map_ready while the core is in reset");
            held = maps_taken - words_seen - int'(veto_valid);
            if (core_running && map_ready && held >= 2)
                fail($sformatf("map_ready with %0d maps held", held));
            if (core_running && !map_ready && held < 2)
                map_ready_low <= map_ready_low + 1;
            else
                map_ready_low <= 0;
            if (map_ready_low > 3)
                fail($sformatf("map_ready low with %0d maps held", held));
        end
    end

    // AXI protocol monitor
    bit aw_taken = 1'b0;
    bit w_taken = 1'b0;
    bit ar_taken = 1'b0;
    longint aw_edge = 0;
    longint w_edge = 0;
    longint ar_edge = 0;
    longint b_edge = 0;
    longint r_edge = 0;
    bit b_pending = 1'b0;
    bit r_pending = 1'b0;
    reg [1:0] b_pending_resp = '0;
    reg [1:0] r_pending_resp = '0;
    reg [31:0] r_pending_data = '0;
    int writes_answered = 0;
    int reads_answered = 0;
    int aw_count = 0;
    int w_count = 0;
    int ar_count = 0;
    reg [1:0] b_resp_seen = '0;
    reg [1:0] r_resp_seen = '0;
    reg [31:0] r_data_seen = '0;

    always @(posedge axi_clk) begin : axi_monitor
        if (checks_on) begin
            if (axi_held) begin
                if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
                    fail("an AXI ready or valid while the AXI domain is in reset");
                aw_taken <= 1'b0;
                w_taken <= 1'b0;
                ar_taken <= 1'b0;
                b_pending <= 1'b0;
                r_pending <= 1'b0;
            end else begin
                if (core_held && (s_axi_awready || s_axi_wready || s_axi_arready))
                    fail("an AXI ready while the core is in reset");
                if (aw_taken && s_axi_awready)
                    fail("AWREADY before the write response was taken");
                if (w_taken && s_axi_wready)
                    fail("WREADY before the write response was taken");
                if (ar_taken && s_axi_arready)
                    fail("ARREADY before the read response was taken");
                if (s_axi_bvalid && !(aw_taken && w_taken))
                    fail("write response without a complete write");
                if (s_axi_rvalid && !ar_taken)
                    fail("read response without a read");
                if (b_pending && (!s_axi_bvalid || s_axi_bresp !== b_pending_resp))
                    fail("write response changed before it was taken");
                if (r_pending && (!s_axi_rvalid || s_axi_rresp !== r_pending_resp || s_axi_rdata !== r_pending_data))
                    fail("read response changed before it was taken");
                if (s_axi_rvalid && s_axi_rresp != 2'b00 && s_axi_rdata !== 32'h0)
                    fail($sformatf("read data %08h with response %0d", s_axi_rdata, s_axi_rresp));
                if (s_axi_awvalid && s_axi_awready) begin
                    aw_taken <= 1'b1;
                    aw_edge <= cycle;
                    aw_count <= aw_count + 1;
                end
                if (s_axi_wvalid && s_axi_wready) begin
                    w_taken <= 1'b1;
                    w_edge <= cycle;
                    w_count <= w_count + 1;
                end
                if (s_axi_arvalid && s_axi_arready) begin
                    ar_taken <= 1'b1;
                    ar_edge <= cycle;
                    ar_count <= ar_count + 1;
                end
                b_pending <= s_axi_bvalid && !s_axi_bready;
                b_pending_resp <= s_axi_bresp;
                r_pending <= s_axi_rvalid && !s_axi_rready;
                r_pending_resp <= s_axi_rresp;
                r_pending_data <= s_axi_rdata;
                if (s_axi_bvalid && s_axi_bready) begin
                    aw_taken <= 1'b0;
                    w_taken <= 1'b0;
                    b_edge <= cycle;
                    b_resp_seen <= s_axi_bresp;
                    writes_answered <= writes_answered + 1;
                end
                if (s_axi_rvalid && s_axi_rready) begin
                    ar_taken <= 1'b0;
                    r_edge <= cycle;
                    r_resp_seen <= s_axi_rresp;
                    r_data_seen <= s_axi_rdata;
                    reads_answered <= reads_answered + 1;
                end
            end
        end
    end

    // AXI4-Lite master
    bit axi_abort = 1'b0;

    // One AXI cycle: the next rising axi_clk edge, then the falling core_clk edge after it
    task automatic axi_step();
        @(posedge axi_clk);
        @(negedge core_clk);
    endtask

    task automatic axi_write_ex(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, input int b_delay, output int response);
        int waited;
        int b_wait;
        int aw_start;
        int w_start;
        int b_start;
        waited = 0;
        b_wait = 0;
        aw_start = aw_count;
        w_start = w_count;
        b_start = writes_answered;
        response = LOST;
        if (axi_abort)
            return;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = (aw_delay == 0);
        s_axi_wvalid = (w_delay == 0);
        s_axi_bready = (b_delay == 0);
        forever begin
            axi_step();
            if (axi_abort) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                s_axi_bready = 1'b0;
                return;
            end
            if (aw_count != aw_start)
                s_axi_awvalid = 1'b0;
            if (w_count != w_start)
                s_axi_wvalid = 1'b0;
            if (writes_answered != b_start) begin
                response = b_resp_seen;
                s_axi_bready = 1'b0;
                return;
            end
            waited = waited + 1;
            if (aw_count == aw_start && waited == aw_delay)
                s_axi_awvalid = 1'b1;
            if (w_count == w_start && waited == w_delay)
                s_axi_wvalid = 1'b1;
            if (s_axi_bvalid) begin
                b_wait = b_wait + 1;
                if (b_wait >= b_delay)
                    s_axi_bready = 1'b1;
            end
            if (waited > AXI_TIMEOUT)
                fail($sformatf("write to %04h not answered", address));
        end
    endtask

    task automatic axi_read_ex(input logic [15:0] address, input int ar_delay, input int r_delay,
                               output logic [31:0] data, output int response);
        int waited;
        int r_wait;
        int ar_start;
        int r_start;
        waited = 0;
        r_wait = 0;
        ar_start = ar_count;
        r_start = reads_answered;
        response = LOST;
        data = '0;
        if (axi_abort)
            return;
        s_axi_araddr = address;
        s_axi_arvalid = (ar_delay == 0);
        s_axi_rready = (r_delay == 0);
        forever begin
            axi_step();
            if (axi_abort) begin
                s_axi_arvalid = 1'b0;
                s_axi_rready = 1'b0;
                return;
            end
            if (ar_count != ar_start)
                s_axi_arvalid = 1'b0;
            if (reads_answered != r_start) begin
                response = r_resp_seen;
                data = r_data_seen;
                s_axi_rready = 1'b0;
                return;
            end
            waited = waited + 1;
            if (ar_count == ar_start && waited == ar_delay)
                s_axi_arvalid = 1'b1;
            if (s_axi_rvalid) begin
                r_wait = r_wait + 1;
                if (r_wait >= r_delay)
                    s_axi_rready = 1'b1;
            end
            if (waited > AXI_TIMEOUT)
                fail($sformatf("read of %04h not answered", address));
        end
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output int response);
        axi_write_ex(address, data, strobe, 0, 0, 0, response);
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
        axi_read_ex(address, 0, 0, data, response);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        int response;
        axi_write(address, data, 4'hF, response);
        if (response != OKAY)
            fail($sformatf("write to %04h answered %0d", address, response));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        int response;
        axi_read(address, data, response);
        if (response != OKAY)
            fail($sformatf("read of %04h answered %0d", address, response));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int expected, input string what);
        int response;
        axi_write(address, data, strobe, response);
        if (response != expected)
            fail($sformatf("%s: write to %04h answered %0d, expected %0d", what, address, response, expected));
    endtask

    function automatic logic [15:0] road_address(input int lane, input int road, input bit high);
        return A_TABLE + 16'(lane * 'h1000 + road * 8 + (high ? 4 : 0));
    endfunction

    task automatic write_road(input int index, input logic [63:0] value);
        reg_write(road_address(index / 512, index % 512, 0), value[31:0]);
        reg_write(road_address(index / 512, index % 512, 1), value[63:32]);
        shadow[index] = value;
    endtask

    task automatic read_road(input int index, output logic [63:0] value);
        logic [31:0] low;
        logic [31:0] high;
        reg_read(road_address(index / 512, index % 512, 0), low);
        reg_read(road_address(index / 512, index % 512, 1), high);
        value = {high, low};
    endtask

    // Every road of the table that differs from what the bench knows is written,
    // all of them after a power-up.
    bit shadow_known = 1'b0;
    int loaded_table = -1;

    task automatic load_table(input int table_id);
        int written;
        written = 0;
        for (int index = 0; index < TABLE_WORDS; index++) begin
            if (!shadow_known || shadow[index] !== roads[table_id*TABLE_WORDS + index]) begin
                write_road(index, roads[table_id*TABLE_WORDS + index]);
                written++;
            end
        end
        shadow_known = 1'b1;
        loaded_table = table_id;
        $display("table %0d loaded, %0d roads written", table_id, written);
    endtask

    task automatic wait_core(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_axi(input int count);
        repeat (count) axi_step();
    endtask

    // Resets at their pins; the bench's own neighbours follow core_rst_n
    bit running = 1'b0;

    task automatic pulse_resets(input bit core, input bit axi, input int core_cycles);
        @(negedge core_clk);
        if (core) begin
            core_rst_n = 1'b0;
            trk_end = 0;
            map_end = 0;
        end
        if (axi) begin
            axi_rst_n = 1'b0;
            axi_abort = 1'b1;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
        end
        repeat (core_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        if (core)
            running = 1'b0;
    endtask

    // Returns in the first cycle after both domains have left reset
    task automatic wait_out_of_reset();
        int waited;
        waited = 0;
        while (core_sync1 || core_sync2 || core_sync3 || axi_sync1 || axi_sync2) begin
            @(negedge core_clk);
            waited++;
            if (waited > 100)
                fail("reset does not end");
        end
        axi_abort = 1'b0;
    endtask

    task automatic check_after_core_reset();
        expect_read(A_STATUS, 32'h1, "status after core reset");
        expect_read(A_CONTROL, 32'h0, "control after core reset");
        for (int index = 0; index < 7; index++)
            expect_read(A_EVENTS + 16'(4 * index), 32'h0, "counter after core reset");
    endtask

    task automatic core_reset_with_neighbours(input int core_cycles);
        pulse_resets(1'b1, 1'b0, core_cycles);
        wait_out_of_reset();
        check_after_core_reset();
    endtask

    task automatic set_run(input bit value);
        if (value)
            trk_forbid_from = MAX_BEATS;
        reg_write(A_CONTROL, {31'h0, value});
        running = value;
    endtask

    task automatic point_sources(input int segment);
        trk_jump_to = field(segment, F_BEAT_START);
        trk_end = field(segment, F_BEAT_END);
        trk_jump_id++;
        map_jump_to = field(segment, F_MAP_START);
        map_end = field(segment, F_MAP_END);
        map_jump_id++;
        mon_jump_to = field(segment, F_WORD_START);
        mon_jump_end = field(segment, F_WORD_END);
        mon_jump_id++;
        wait_core(2);
    endtask

    task automatic wait_words(input int last, input int limit);
        longint start;
        start = cycle;
        while (mon_ptr < last || mon_jump_id != mon_jump_seen) begin
            @(negedge core_clk);
            if (cycle - start > limit)
                fail($sformatf("veto word %0d missing after %0d cycles", mon_ptr, limit));
        end
    endtask

    task automatic wait_frames(input int count, input int limit);
        longint start;
        start = cycle;
        while (seg_frames_taken < count || trk_jump_id != trk_jump_seen) begin
            @(negedge core_clk);
            if (cycle - start > limit)
                fail($sformatf("frame %0d not taken after %0d cycles", seg_frames_taken, limit));
        end
    endtask

    task automatic wait_beat(input int index, input int limit);
        longint start;
        start = cycle;
        while (trk_ptr < index || trk_jump_id != trk_jump_seen) begin
            @(negedge core_clk);
            if (cycle - start > limit)
                fail($sformatf("beat %0d not taken after %0d cycles", index, limit));
        end
    endtask

    function automatic int event_limit();
        return 4 * (512 * road_cycles + 600);
    endfunction

    task automatic check_counters(input int segment, input string what);
        logic [31:0] data;
        for (int index = 0; index < 7; index++) begin
            reg_read(A_EVENTS + 16'(4 * index), data);
            if (data !== field(segment, F_COUNTERS + index))
                fail($sformatf("%s: counter %04h reads %0d, the model expects %0d", what, A_EVENTS + 16'(4 * index),
                               data, field(segment, F_COUNTERS + index)));
        end
        reg_read(A_STATUS, data);
        if (data[1] !== field(segment, F_STATUS) >> 1)
            fail($sformatf("%s: STATUS reads %08h, FRAME_LOST expected %0d", what, data, field(segment, F_STATUS) >> 1));
        if (data[0] !== !running)
            fail($sformatf("%s: STATUS reads %08h with RUN at %0d", what, data, running));
    endtask

    // Figures and the event time
    task automatic event_times(input int segment, input bit figures);
        int first;
        int last;
        int worst;
        int limit;
        int interval;
        int kept;
        first = field(segment, F_WORD_START);
        last = field(segment, F_WORD_END) - 1;
        worst = -1000000;
        for (int index = first + 1; index <= last; index++) begin
            interval = int'(word_cycle[index] - word_cycle[index - 1]);
            kept = words[index][31:16] > words[index - 1][31:16] ? words[index][31:16] : words[index - 1][31:16];
            limit = 512 * road_cycles + 88 + (kept > 40 ? kept - 40 : 0);
            if (interval - limit > worst)
                worst = interval - limit;
            if (interval > limit)
                fail($sformatf("veto word %0d came %0d cycles after the one before, limit %0d for %0d survivors",
                               index, interval, limit, kept));
        end
        $display("event time: worst interval %0d cycles within its limit", -worst);
        if (figures) begin
            real mean;
            int steady;
            steady = first + 4;
            mean = real'(word_cycle[last] - word_cycle[steady]) / real'(last - steady);
            if (field(segment, F_BUSY_TOWERS) == 0) begin
                $display("FIGURE event_cycles %0d", int'($ceil(mean)));
                $display("FIGURE match_units %0d", match_units);
            end else begin
                $display("FIGURE busy%0d_event_cycles %0d", field(segment, F_BUSY_TOWERS), int'($ceil(mean)));
            end
            steady_figures(segment, steady);
        end
    endtask

    // Survivors and trk_ready over the steady events, figures for busy events
    task automatic steady_figures(input int segment, input int steady);
        int first_frame;
        int last_frame;
        int longest;
        real survivors;
        real low_pct;
        survivors = 0.0;
        for (int index = steady + 1; index < field(segment, F_WORD_END); index++)
            survivors += real'(words[index][31:16]);
        survivors = survivors / real'(field(segment, F_WORD_END) - 1 - steady);
        first_frame = steady - field(segment, F_WORD_START);
        last_frame = field(segment, F_FRAMES) - 1;
        low_pct = 100.0 * real'(frame_trk_low[last_frame] - frame_trk_low[first_frame])
                  / real'(frame_last_cycle[last_frame] - frame_last_cycle[first_frame]);
        longest = 0;
        for (int frame = first_frame + 1; frame <= last_frame; frame++)
            if (frame_trk_longest[frame] > longest)
                longest = frame_trk_longest[frame];
        $display("steady events: %.1f survivors each, trk_ready 0 for %.1f%% of cycles, longest stretch %0d cycles",
                 survivors, low_pct, longest);
        if (field(segment, F_BUSY_TOWERS) != 0) begin
            $display("FIGURE busy%0d_trk_ready_low_pct %.1f", field(segment, F_BUSY_TOWERS), low_pct);
            $display("FIGURE busy%0d_trk_ready_longest_low %0d", field(segment, F_BUSY_TOWERS), longest);
        end
    endtask

    // A table access that the block must refuse because it is not idle
    task automatic expect_refused(input int index);
        int response;
        logic [31:0] data;
        reg_read(A_STATUS, data);
        if (data[0] && mon_ptr < mon_end)
            fail("IDLE while events are still held");
        axi_write(road_address(index / 512, index % 512, 0), ~shadow[index][31:0], 4'hF, response);
        if (response != SLVERR && mon_ptr < mon_end)
            fail($sformatf("table write while not idle answered %0d", response));
        axi_write(road_address(index / 512, index % 512, 1), ~shadow[index][63:32], 4'hF, response);
        if (response != SLVERR && mon_ptr < mon_end)
            fail($sformatf("table write while not idle answered %0d", response));
        axi_read(road_address(index / 512, index % 512, 1), data, response);
        if (response != SLVERR && mon_ptr < mon_end)
            fail($sformatf("table read while not idle answered %0d", response));
    endtask

    task automatic poll_idle(input int last_word);
        logic [31:0] data;
        longint start;
        start = cycle;
        forever begin
            reg_read(A_STATUS, data);
            if (data[0]) begin
                if (mon_ptr < last_word)
                    fail($sformatf("IDLE with veto word %0d still to come", mon_ptr));
                return;
            end
            if (cycle - start > event_limit())
                fail("IDLE never set after a stop");
            wait_core(16);
        end
    endtask

    // One segment of the case: its table, beats, maps and words, then its cut
    task automatic run_segment(input int segment, input bit last_segment);
        int flags;
        int kind;
        int offset;
        int probe;
        int refused;
        logic [63:0] value;
        flags = field(segment, F_FLAGS);
        kind = field(segment, F_CUT_KIND);
        if (flags & FLAG_RESET_BEFORE)
            core_reset_with_neighbours(CORE_RESET_CYCLES + 8);
        if (field(segment, F_TABLE) != loaded_table)
            load_table(field(segment, F_TABLE));
        trk_gap_pct = field(segment, F_GAP_PCT);
        map_mode = field(segment, F_MAP_MODE);
        map_delay = field(segment, F_MAP_DELAY) + (map_mode == MAP_LATE ? 512 * road_cycles : 0);
        trk_forbid_from = running ? MAX_BEATS : 0;
        frame_trk_longest = '{default: 0};
        point_sources(segment);
        if (!running)
            set_run(1'b1);

        if (kind == CUT_RESET_BEAT) begin
            trk_end = field(segment, F_BEAT_START) + 32 * field(segment, F_CUT_FRAME) + field(segment, F_CUT_BEAT) + 1;
            wait_beat(trk_end, event_limit() * (field(segment, F_CUT_FRAME) + 1));
            pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES + $urandom_range(8));
            wait_out_of_reset();
            check_after_core_reset();
            return;
        end
        if (kind == CUT_RESET_MERGE) begin
            wait_frames(field(segment, F_CUT_FRAME) + 1, event_limit() * (field(segment, F_CUT_FRAME) + 1));
            offset = 512 * road_cycles + 12 + field(segment, F_CUT_OFFSET);
            while (cycle < frame_last_cycle[field(segment, F_CUT_FRAME)] + offset)
                @(negedge core_clk);
            if (mon_ptr > field(segment, F_WORD_START) + field(segment, F_CUT_FRAME))
                fail("the reset meant for a merge came after its veto word");
            pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES);
            wait_out_of_reset();
            check_after_core_reset();
            return;
        end

        refused = (field(segment, F_BEAT_START) * 7 + 13) % TABLE_WORDS;
        probe = (!last_segment && kind >= CUT_STOP_CAPTURE) ? 1 : 0;
        if (kind == CUT_STOP_CAPTURE) begin
            trk_end = field(segment, F_BEAT_START) + 32 * field(segment, F_CUT_FRAME) + field(segment, F_CUT_BEAT) + 1;
            wait_beat(trk_end, event_limit() * (field(segment, F_CUT_FRAME) + 1));
            set_run(1'b0);
            expect_refused(refused);
            // The frame goes on with trk_ready at 1, the next one must wait
            trk_forbid_from = field(segment, F_BEAT_END);
            trk_gap_pct = 0;
            trk_end = field(segment, F_BEAT_END) + probe;
            wait_beat(field(segment, F_BEAT_END), event_limit());
        end else if (kind == CUT_STOP_SWEEP || kind == CUT_STOP_MERGE) begin
            wait_frames(field(segment, F_FRAMES), event_limit() * field(segment, F_FRAMES));
            offset = field(segment, F_CUT_OFFSET) + (kind == CUT_STOP_MERGE ? 512 * road_cycles + 12 : 0);
            while (cycle < frame_last_cycle[field(segment, F_FRAMES) - 1] + offset)
                @(negedge core_clk);
            set_run(1'b0);
            if (kind == CUT_STOP_MERGE && mon_ptr >= field(segment, F_WORD_END))
                fail("the stop meant for a merge came after the last veto word");
            expect_refused(refused);
            trk_forbid_from = field(segment, F_BEAT_END);
            trk_end = field(segment, F_BEAT_END) + probe;
        end

        if (flags & FLAG_AXI_RESET) begin
            wait_words(field(segment, F_WORD_START) + field(segment, F_AXI_RESET_WORD), event_limit() * 8);
            // A read in flight is lost with the AXI reset
            fork
                begin
                    logic [31:0] data;
                    int response;
                    axi_read(A_EVENTS, data, response);
                end
                begin
                    wait_axi(2);
                    pulse_resets(1'b0, 1'b1, 2 * AXI_RESET_CYCLES);
                end
            join
            wait_out_of_reset();
        end

        wait_words(field(segment, F_WORD_END), event_limit() * (field(segment, F_FRAMES) + 2));
        if (kind >= CUT_STOP_CAPTURE) begin
            poll_idle(field(segment, F_WORD_END));
            read_road(refused, value);
            if (value !== shadow[refused])
                fail($sformatf("a refused table write changed road %0d to %016h", refused, value));
        end
        if (flags & (FLAG_EVENT_TIME | FLAG_FIGURES))
            event_times(segment, (flags & FLAG_FIGURES) != 0);
        wait_core(24);
        if (flags & FLAG_COUNTERS)
            check_counters(segment, $sformatf("segment %0d", segment));
    endtask

    int segment_count = 0;

    task automatic run_segments();
        for (int segment = 0; segment < segment_count; segment++) begin
            run_segment(segment, segment == segment_count - 1);
            $display("segment %0d done, %0d words", segment, mon_ptr - field(segment, F_WORD_START));
        end
        if (running)
            set_run(1'b0);
    endtask

    // Register behaviour
    task automatic together(input logic [15:0] write_address, input logic [31:0] write_data,
                            input logic [15:0] read_address, input int read_delay, input int write_delay,
                            output logic [31:0] read_data);
        int write_response;
        int read_response;
        logic [31:0] data;
        fork
            axi_write_ex(write_address, write_data, 4'hF, write_delay, write_delay, 0, write_response);
            axi_read_ex(read_address, read_delay, 0, data, read_response);
        join
        if (write_response != OKAY || read_response != OKAY)
            fail("write and read together not answered OKAY");
        if (read_delay == write_delay && !(aw_edge == ar_edge && w_edge == ar_edge))
            fail("the write and the read did not complete in one cycle");
        read_data = data;
    endtask

    task automatic test_registers();
        logic [31:0] data;
        int response;
        logic [63:0] value;
        int index;

        reg_read(A_ID, data);
        if (data[31:8] !== 24'h475401 || data[7:0] < 2 || data[7:0] > 4)
            fail($sformatf("ID reads %08h", data));
        expect_write(A_ID, 32'h0, 4'hF, OKAY, "write to ID");
        expect_read(A_ID, data, "ID after a write");

        // CONTROL and STATUS
        expect_read(A_CONTROL, 32'h0, "CONTROL after reset");
        expect_read(A_STATUS, 32'h1, "STATUS after reset");
        expect_write(A_CONTROL, 32'hFFFF_FFFD, 4'hF, OKAY, "RUN");
        expect_read(A_CONTROL, 32'h1, "CONTROL with RUN");
        expect_read(A_STATUS, 32'h0, "STATUS with RUN");
        expect_write(A_CONTROL, 32'h0, 4'hE, OKAY, "CONTROL without WSTRB[0]");
        expect_read(A_CONTROL, 32'h1, "CONTROL after a write without WSTRB[0]");
        expect_write(A_STATUS, 32'h0, 4'hF, OKAY, "write to STATUS");
        expect_read(A_STATUS, 32'h0, "STATUS after a write");
        expect_write(A_CONTROL, 32'h3, 4'hF, OKAY, "RUN and CLEAR");
        expect_read(A_CONTROL, 32'h1, "CONTROL after CLEAR");
        for (int index = 0; index < 7; index++) begin
            expect_write(A_EVENTS + 16'(4 * index), 32'hFFFF_FFFF, 4'hF, OKAY, "write to a counter");
            expect_read(A_EVENTS + 16'(4 * index), 32'h0, "counter after a write");
        end
        expect_write(A_CONTROL, 32'h0, 4'h1, OKAY, "stop");
        expect_read(A_CONTROL, 32'h0, "CONTROL after stop");
        expect_read(A_STATUS, 32'h1, "STATUS after stop");

        // Unused addresses
        for (int number = 0; number < 8; number++) begin
            logic [15:0] address;
            case (number)
                0: address = 16'h000C;
                1: address = 16'h002C;
                2: address = 16'h0030;
                3: address = 16'h0100;
                4: address = 16'h4000;
                5: address = 16'h7FFC;
                6: address = 16'h1010;
                default: address = 16'h0044;
            endcase
            axi_read(address, data, response);
            if (response != DECERR)
                fail($sformatf("read of %04h answered %0d, expected DECERR", address, response));
            expect_write(address, 32'hFFFF_FFFF, 4'hF, DECERR, "write to an unused address");
        end
        expect_read(A_CONTROL, 32'h0, "CONTROL after writes to unused addresses");
        expect_read(A_EVENTS, 32'h0, "EVENTS after writes to unused addresses");

        // Table window: holding register, strobes, address bits 1:0
        index = 3 * 512 + 77;
        value = {$urandom, $urandom};
        reg_write(road_address(3, 77, 0) + 16'h3, value[31:0]);
        reg_write(road_address(5, 400, 1) + 16'h1, value[63:32]);
        shadow[5 * 512 + 400] = value;
        read_road(5 * 512 + 400, value);
        if (value !== shadow[5 * 512 + 400])
            fail($sformatf("holding register: road reads %016h, expected %016h", value, shadow[5 * 512 + 400]));
        axi_read(road_address(5, 400, 1) + 16'h2, data, response);
        if (response != OKAY || data !== shadow[5 * 512 + 400][63:32])
            fail("table read with address bits 1:0 set");
        value = {$urandom, $urandom};
        reg_write(road_address(3, 77, 0), value[31:0]);
        expect_write(road_address(3, 77, 0), ~value[31:0], 4'h7, SLVERR, "low half with a partial strobe");
        expect_write(road_address(3, 77, 1), value[63:32], 4'hB, SLVERR, "high half with a partial strobe");
        data = value[31:0];
        read_road(index, value);
        if (value !== shadow[index])
            fail("a table write with a partial strobe changed the road");
        reg_write(road_address(3, 77, 1), ~shadow[index][63:32]);
        read_road(index, value);
        if (value !== {~shadow[index][63:32], data})
            fail($sformatf("road reads %016h after a refused low half, expected %016h", value,
                           {~shadow[index][63:32], data}));
        shadow[index] = value;

        // Table access while not idle
        set_run(1'b1);
        expect_write(road_address(1, 5, 0), 32'h1234_5678, 4'hF, SLVERR, "table write while running");
        expect_write(road_address(1, 5, 1), 32'h1234_5678, 4'hF, SLVERR, "table write while running");
        axi_read(road_address(1, 5, 0), data, response);
        if (response != SLVERR)
            fail("table read while running not refused");
        set_run(1'b0);
        read_road(512 + 5, value);
        if (value !== shadow[512 + 5])
            fail("a refused table write changed the road");

        // Beat orders and response back-pressure
        axi_write_ex(A_CONTROL, 32'h1, 4'hF, 3, 0, 2, response);
        if (response != OKAY)
            fail("write with AW after W");
        axi_read_ex(A_CONTROL, 0, 3, data, response);
        if (response != OKAY || data !== 32'h1)
            fail("read with RREADY late");
        axi_write_ex(A_CONTROL, 32'h0, 4'hF, 0, 4, 0, response);
        if (response != OKAY)
            fail("write with W after AW");
        expect_read(A_CONTROL, 32'h0, "CONTROL after W after AW");

        // A write and a read that complete together: the write is done first
        together(A_CONTROL, 32'h1, A_CONTROL, 0, 0, data);
        if (data !== 32'h1)
            fail("read completing with a CONTROL write did not see it");
        together(A_CONTROL, 32'h0, A_CONTROL, 0, 1, data);
        if (data !== 32'h1)
            fail("read completing before a write saw it");
        together(A_CONTROL, 32'h1, A_CONTROL, 1, 0, data);
        if (data !== 32'h1)
            fail("read completing after a write did not see it");
        set_run(1'b0);
        value = {$urandom, $urandom};
        index = 6 * 512 + 300;
        reg_write(road_address(6, 300, 0), value[31:0]);
        together(road_address(6, 300, 1), value[63:32], road_address(6, 300, 1), 0, 0, data);
        if (data !== value[63:32])
            fail("table read completing with its write did not see it");
        shadow[index] = value;
        read_road(index, value);
        if (value !== shadow[index])
            fail("road after a write and read together");
    endtask

    // CLEAR against the increments of one event
    task automatic send_event(input int segment);
        point_sources(segment);
        wait_frames(1, event_limit());
    endtask

    task automatic test_clear_race(input int segment);
        logic [31:0] data;
        logic [31:0] counts [0:6];
        int latency;
        int word;
        int cleared_seen;
        int kept_seen;
        logic [31:0] expected [0:6];
        word = field(segment, F_WORD_START);
        for (int index = 0; index < 7; index++)
            expected[index] = field(segment, F_COUNTERS + index);
        set_run(1'b1);
        send_event(segment);
        wait_words(word + 1, event_limit());
        latency = int'(word_cycle[word] - frame_last_cycle[0]);
        wait_core(24);
        check_counters(segment, "clear race, first event");
        expect_write(A_CONTROL, 32'h3, 4'hE, OKAY, "CLEAR without WSTRB[0]");
        check_counters(segment, "CLEAR without WSTRB[0]");
        cleared_seen = 0;
        kept_seen = 0;
        for (int offset = latency - 30; offset <= latency + 10; offset += 2) begin
            reg_write(A_CONTROL, 32'h3);
            send_event(segment);
            while (cycle < frame_last_cycle[0] + offset)
                @(negedge core_clk);
            reg_write(A_CONTROL, 32'h3);
            wait_words(word + 1, event_limit());
            wait_core(24);
            for (int index = 0; index < 7; index++)
                reg_read(A_EVENTS + 16'(4 * index), counts[index]);
            if (counts[0] > 1 || counts[6] != 0)
                fail($sformatf("clear race at %0d: EVENTS %0d, FRAMING_ERRORS %0d", offset, counts[0], counts[6]));
            for (int index = 1; index < 6; index++)
                if (counts[index] > expected[index])
                    fail($sformatf("clear race at %0d: counter %0d reads %0d, at most %0d", offset, index,
                                   counts[index], expected[index]));
            if (counts[0] == 1 && (counts[1] != expected[1] || counts[2] != expected[2]))
                fail($sformatf("clear race at %0d: the event was counted but its towers %0d and %0d were not",
                               offset, counts[1], counts[2]));
            if (counts[0] == 0)
                cleared_seen++;
            else
                kept_seen++;
        end
        if (cleared_seen == 0 || kept_seen == 0)
            fail($sformatf("the clears did not straddle the increment (%0d before, %0d after)", kept_seen, cleared_seen));
        $display("clear race: %0d clears kept the event, %0d cleared it", kept_seen, cleared_seen);
        set_run(1'b0);
    endtask

    // Minimum-length resets in every cycle of a table write and of a counter read
    task automatic reset_trial_kinds(input int kind, output bit core, output bit axi);
        core = (kind != 1);
        axi = (kind != 0);
    endtask

    task automatic measure_write(input int index, output int duration);
        longint start;
        int response;
        reg_write(road_address(index / 512, index % 512, 0), shadow[index][31:0]);
        start = cycle;
        axi_write(road_address(index / 512, index % 512, 1), shadow[index][63:32], 4'hF, response);
        duration = int'(cycle - start);
    endtask

    task automatic test_reset_write();
        int duration;
        int trials;
        int outcomes [0:3];
        measure_write(100, duration);
        $display("a road write takes %0d core cycles", duration);
        trials = 0;
        outcomes = '{default: 0};
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = -2; offset <= duration + 2; offset++) begin
                bit core;
                bit axi;
                int index;
                int response;
                int aw_delay;
                int w_delay;
                logic [63:0] old_value;
                logic [63:0] new_value;
                logic [63:0] seen;
                reset_trial_kinds(kind, core, axi);
                index = $urandom_range(TABLE_WORDS - 1);
                old_value = shadow[index];
                new_value = {$urandom, $urandom};
                aw_delay = $urandom_range(1);
                w_delay = $urandom_range(1);
                wait_core($urandom_range(3));
                reg_write(road_address(index / 512, index % 512, 0), new_value[31:0]);
                response = LOST;
                fork
                    begin
                        if (offset < 0)
                            wait_core(-offset);
                        axi_write_ex(road_address(index / 512, index % 512, 1), new_value[63:32], 4'hF,
                                     aw_delay, w_delay, $urandom_range(2), response);
                    end
                    begin
                        if (offset > 0)
                            wait_core(offset);
                        pulse_resets(core, axi, 2 * AXI_RESET_CYCLES);
                    end
                join
                wait_out_of_reset();
                if (core)
                    running = 1'b0;
                // First access after the reset, in its first cycle
                read_road(index, seen);
                // A write taken wholly after a core reset finds the holding register cleared
                if (core && response == OKAY) begin
                    if (aw_edge > core_reset_ended && w_edge > core_reset_ended)
                        new_value[31:0] = 32'h0;
                    else if (!(aw_edge < core_reset_began && w_edge < core_reset_began))
                        fail($sformatf("reset trial %0d/%0d: a write taken across the core reset was answered OKAY",
                                       kind, offset));
                end
                if (response == OKAY && seen !== new_value)
                    fail($sformatf("reset trial %0d/%0d: write answered OKAY but road %0d reads %016h, expected %016h",
                                   kind, offset, index, seen, new_value));
                if (core && response == SLVERR && seen !== old_value)
                    fail($sformatf("reset trial %0d/%0d: write answered SLVERR but the road changed", kind, offset));
                if (!axi && response == LOST)
                    fail($sformatf("reset trial %0d/%0d: write lost without an AXI reset", kind, offset));
                if (seen !== old_value && seen !== new_value)
                    fail($sformatf("reset trial %0d/%0d: road %0d reads %016h, neither old %016h nor new %016h",
                                   kind, offset, index, seen, old_value, new_value));
                shadow[index] = seen;
                if (response == LOST)
                    outcomes[3]++;
                else if (response == SLVERR)
                    outcomes[2]++;
                else if (seen[31:0] === 32'h0 && new_value[31:0] === 32'h0)
                    outcomes[1]++;
                else
                    outcomes[0]++;
                if (core) begin
                    // The holding register is 0 after a core reset
                    reg_write(road_address(index / 512, index % 512, 1), seen[63:32]);
                    read_road(index, seen);
                    if (seen[31:0] !== 32'h0)
                        fail($sformatf("reset trial %0d/%0d: holding register not cleared by the core reset", kind, offset));
                    shadow[index] = seen;
                end
                trials++;
            end
        end
        if (writes_answered == 0)
            fail("no write answered");
        $display("reset trials on a table write: %0d (OKAY %0d, OKAY after the reset %0d, SLVERR %0d, lost %0d)",
                 trials, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
        split_writes();
    endtask

    // One beat of a high-half write taken at the edge on which the core enters
    // reset, or one to three axi_clk edges before it, and the other beat after
    // the reset. The core had not carried the write out, so it is answered
    // SLVERR and the road keeps its old word.
    task automatic split_writes();
        for (int first = 0; first < 2; first++) begin
            for (int lead = 0; lead <= 3; lead++) begin
                int index;
                int response;
                logic [63:0] old_value;
                logic [63:0] new_value;
                logic [63:0] seen;
                longint first_edge;
                longint second_edge;
                index = $urandom_range(TABLE_WORDS - 1);
                old_value = shadow[index];
                new_value = {$urandom, $urandom};
                reg_write(road_address(index / 512, index % 512, 0), new_value[31:0]);
                axi_step();
                fork
                    begin
                        // Pin low here: the core is in reset from the fourth core_clk
                        // edge, which is the second axi_clk edge from now
                        wait_core(4);
                        core_rst_n = 1'b0;
                        trk_end = 0;
                        map_end = 0;
                        repeat (2 * AXI_RESET_CYCLES) @(negedge core_clk);
                        core_rst_n = 1'b1;
                        running = 1'b0;
                    end
                    begin
                        wait_core(6 - 2 * lead);
                        axi_write_ex(road_address(index / 512, index % 512, 1), new_value[63:32], 4'hF,
                                     first ? 40 : 0, first ? 0 : 40, 0, response);
                    end
                join
                wait_out_of_reset();
                first_edge = first ? w_edge : aw_edge;
                second_edge = first ? aw_edge : w_edge;
                if (first_edge >= core_reset_began || second_edge <= core_reset_ended)
                    fail($sformatf("split write %0d/%0d: beats at %0d and %0d, reset from %0d to %0d", first, lead,
                                   first_edge, second_edge, core_reset_began, core_reset_ended));
                read_road(index, seen);
                if (response != SLVERR || seen !== old_value)
                    fail($sformatf("split write %0d/%0d: %s beat %0d axi_clk edges before the core reset, the other after it, answered %0d; road %0d reads %016h, old %016h",
                                   first, lead, first ? "data" : "address", lead, response, index, seen, old_value));
                shadow[index] = seen;
            end
        end
        $display("split writes across a core reset: 8 answered SLVERR");
    endtask

    task automatic rerun_event(input int segment);
        if (!running)
            set_run(1'b1);
        send_event(segment);
        wait_words(field(segment, F_WORD_START) + 1, event_limit());
        wait_core(24);
    endtask

    task automatic test_reset_read(input int segment);
        int duration;
        int trials;
        int outcomes [0:2];
        int events_since_reset;
        longint start;
        logic [31:0] data;
        int response;
        rerun_event(segment);
        events_since_reset = 1;
        start = cycle;
        reg_read(A_EVENTS, data);
        duration = int'(cycle - start);
        $display("a counter read takes %0d core cycles", duration);
        trials = 0;
        outcomes = '{default: 0};
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = -2; offset <= duration + 2; offset++) begin
                bit core;
                bit axi;
                int counter;
                logic [31:0] prior;
                logic [31:0] seen;
                reset_trial_kinds(kind, core, axi);
                counter = $urandom_range(5);
                prior = events_since_reset * field(segment, F_COUNTERS + counter);
                wait_core($urandom_range(3));
                response = LOST;
                fork
                    begin
                        if (offset < 0)
                            wait_core(-offset);
                        axi_read_ex(A_EVENTS + 16'(4 * counter), $urandom_range(1), $urandom_range(2), seen, response);
                    end
                    begin
                        if (offset > 0)
                            wait_core(offset);
                        pulse_resets(core, axi, 2 * AXI_RESET_CYCLES);
                    end
                join
                if (response == OKAY && seen !== prior && !(core && seen === 32'h0))
                    fail($sformatf("reset trial %0d/%0d: counter read %0d, expected %0d", kind, offset, seen, prior));
                if (response == SLVERR && seen !== 32'h0)
                    fail($sformatf("reset trial %0d/%0d: SLVERR with data %08h", kind, offset, seen));
                if (!axi && response == LOST)
                    fail($sformatf("reset trial %0d/%0d: read lost without an AXI reset", kind, offset));
                if (response == DECERR)
                    fail($sformatf("reset trial %0d/%0d: DECERR on a counter", kind, offset));
                outcomes[response == OKAY ? 0 : (response == SLVERR ? 1 : 2)]++;
                wait_out_of_reset();
                // First access after the reset, in its first cycle
                if (core)
                    events_since_reset = 0;
                reg_read(A_EVENTS + 16'(4 * counter), data);
                if (data !== events_since_reset * field(segment, F_COUNTERS + counter))
                    fail($sformatf("reset trial %0d/%0d: counter reads %0d after the reset, expected %0d", kind, offset,
                                   data, events_since_reset * field(segment, F_COUNTERS + counter)));
                if (core) begin
                    rerun_event(segment);
                    events_since_reset = 1;
                end
                trials++;
            end
        end
        $display("reset trials on a counter read: %0d (OKAY %0d, SLVERR %0d, lost %0d)", trials, outcomes[0],
                 outcomes[1], outcomes[2]);
    endtask

    // Watchdog
    longint watchdog_cycles = 3_000_000;

    always @(posedge core_clk) begin
        if (cycle > watchdog_cycles)
            fail("watchdog: the run did not end");
    end

    initial begin
        string folder;
        logic [31:0] id;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        folder = "tests/cases/";
        void'($value$plusargs("cases=%s", folder));
        $readmemh({folder, "roads.hex"}, roads);
        $readmemh({folder, test, ".beats.hex"}, beats);
        $readmemh({folder, test, ".maps.hex"}, maps);
        $readmemh({folder, test, ".words.hex"}, words);
        $readmemh({folder, test, ".segments.hex"}, segments);
        segment_count = 0;
        while (segment_count < MAX_SEGMENTS && segments[segment_count][31:0] !== 32'hFFFF_FFFF)
            segment_count++;
        if (segment_count == 0)
            fail($sformatf("no cases for test %s", test));

        // Power-up: both resets, then every road
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES + 8) @(negedge core_clk);
        checks_on = 1'b1;
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait_out_of_reset();
        reg_read(A_ID, id);
        match_units = id[7:0];
        road_cycles = match_units >= 4 ? 1 : 2;
        $display("test %s, seed %0d, period %.3f ns, %0d match units", test, seed, period_ns, match_units);
        load_table(field(0, F_TABLE));

        case (test)
            "axi_registers": begin
                test_registers();
                load_table(field(0, F_TABLE));
                test_clear_race(0);
            end
            "reset_write": test_reset_write();
            "reset_read": test_reset_read(0);
            default: run_segments();
        endcase

        wait_core(16);
        if (aw_taken || w_taken || ar_taken)
            fail("an AXI access is still open at the end");
        $display("core cycles %0d, writes answered %0d, reads answered %0d", cycle, writes_answered, reads_answered);
        $display("BENCH PASS");
        $finish;
    end

endmodule
