`timescale 1ns/1ps
// Directed checks of AXI reads across a core reset and of trk_ready within a frame
module directed_tb;

    localparam real PERIOD_NS = 8.421;
    localparam int CORE_RESET_CYCLES = 32;
    localparam int ANSWER_LIMIT = 200;
    localparam int QUIET_CYCLES = 40;

    localparam logic [15:0] A_ID = 16'h0000;
    localparam logic [15:0] A_CONTROL = 16'h0004;
    localparam logic [15:0] A_STATUS = 16'h0008;
    localparam logic [15:0] A_ROAD = 16'h8000 + 16'h5000 + 16'(8 * 300);
    localparam logic [15:0] A_OTHER_ROAD = 16'h8000 + 16'(8 * 17);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int NONE = 1000;

    // Read kinds
    localparam int K_ID = 0;
    localparam int K_CONTROL = 1;
    localparam int K_ROAD_LOW = 2;
    localparam int K_ROAD_HIGH = 3;

    // History bits
    localparam int H_ARREADY = 0;
    localparam int H_AWREADY = 1;
    localparam int H_WREADY = 2;
    localparam int H_TRK_READY = 3;
    localparam int H_MAP_READY = 4;
    localparam int H_RUN = 5;

    // Ports
    reg core_clk = 1'b0;
    reg axi_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg axi_rst_n = 1'b0;
    reg [95:0] trk_data = '0;
    reg trk_valid = 1'b0;
    reg trk_last = 1'b0;
    wire trk_ready;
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
    reg s_axi_bready = 1'b1;
    reg [15:0] s_axi_araddr = '0;
    reg s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    reg s_axi_rready = 1'b1;
    wire [15:0] scan_out;

    gandak_trg dut (
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .trk_data      (trk_data),
        .trk_valid     (trk_valid),
        .trk_last      (trk_last),
        .trk_ready     (trk_ready),
        .map_tile      (96'd0),
        .map_cell      (128'd0),
        .map_valid     (1'b0),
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
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .scan_en       (1'b0),
        .scan_mode     (1'b0)
    );

    // Clocks with rising edges aligned
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #(PERIOD_NS / 2.0);
            core_clk = 1'b0;
        end
    end

    // Edge count and history
    // Inputs change only at negedges. At a negedge, cycle is the index of the
    // next rising edge, so a value driven then is first sampled at edge cycle.
    // The history keeps what each edge sampled, which is the value after the
    // edge before it.
    longint cycle = 0;
    int axi_parity = -1;
    localparam int HISTORY_SIZE = 4096;
    bit [7:0] history [0:HISTORY_SIZE - 1];
    longint history_start = 0;

    // The register file's RUN bit is probed here, to find the edge at which a
    // write of 0 to CONTROL clears it.
    wire run_probe = dut.u_register_file.run;

    always @(posedge core_clk) begin
        history[cycle % HISTORY_SIZE] = {2'b00, run_probe, map_ready, trk_ready, s_axi_wready, s_axi_awready, s_axi_arready};
        cycle <= cycle + 1;
    end

    function automatic logic sampled(input longint edge_index, input int bit_index);
        bit [7:0] bits;
        if (edge_index < history_start || edge_index >= cycle || cycle - edge_index >= HISTORY_SIZE)
            return 1'bx;
        bits = history[edge_index % HISTORY_SIZE];
        return bits[bit_index];
    endfunction

    function automatic logic [2:0] axi_readies(input longint edge_index);
        return {sampled(edge_index, H_WREADY), sampled(edge_index, H_AWREADY), sampled(edge_index, H_ARREADY)};
    endfunction

    function automatic string signed_text(input longint value);
        return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
    endfunction

    function automatic string offset_text(input int value);
        if (value == NONE)
            return "none";
        return {"entry", signed_text(value)};
    endfunction

    function automatic bit is_axi_edge(input longint edge_index);
        return (edge_index % 2) == axi_parity;
    endfunction

    function automatic longint axi_edge_from(input longint edge_index);
        return is_axi_edge(edge_index) ? edge_index : edge_index + 1;
    endfunction

    // AXI transfers
    int ar_count = 0;
    int r_count = 0;
    int aw_count = 0;
    int w_count = 0;
    int b_count = 0;
    longint ar_edge;
    longint r_edge;
    logic [1:0] r_response;
    logic [31:0] r_data;
    logic [1:0] b_response;

    always @(posedge axi_clk) begin
        axi_parity <= int'(cycle % 2);
        if (s_axi_arvalid && s_axi_arready) begin
            ar_count <= ar_count + 1;
            ar_edge <= cycle;
        end
        if (s_axi_rvalid && s_axi_rready) begin
            r_count <= r_count + 1;
            r_edge <= cycle;
            r_response <= s_axi_rresp;
            r_data <= s_axi_rdata;
        end
        if (s_axi_awvalid && s_axi_awready)
            aw_count <= aw_count + 1;
        if (s_axi_wvalid && s_axi_wready)
            w_count <= w_count + 1;
        if (s_axi_bvalid && s_axi_bready) begin
            b_count <= b_count + 1;
            b_response <= s_axi_bresp;
        end
    end

    // Tracker transfers
    int beat_count = 0;
    longint beat_edge;

    always @(posedge core_clk) begin
        if (trk_valid && trk_ready) begin
            beat_count <= beat_count + 1;
            beat_edge <= cycle;
        end
    end

    // Case bookkeeping
    string case_name;
    int case_errors;
    int passed = 0;
    int failed = 0;

    task automatic begin_case(input string name);
        case_name = name;
        case_errors = 0;
    endtask

    task automatic error(input string text);
        case_errors++;
        if (case_errors <= 10)
            $display("  %s: %s", case_name, text);
    endtask

    task automatic end_case(input string detail);
        if (case_errors == 0) begin
            passed++;
            $display("PASS %s: %s", case_name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %0d errors; %s", case_name, case_errors, detail);
        end
    endtask

    task automatic until_edge(input longint edge_index);
        while (cycle < edge_index)
            @(negedge core_clk);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // AXI master
    task automatic axi_read(input logic [15:0] address, input longint offer_edge,
                            output logic [31:0] data, output logic [1:0] response,
                            output longint taken_edge, output longint answer_edge);
        int ar_start;
        int r_start;
        until_edge(offer_edge);
        ar_start = ar_count;
        r_start = r_count;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        data = 'x;
        response = 'x;
        taken_edge = -1;
        answer_edge = -1;
        for (int count = 0; count < ANSWER_LIMIT; count++) begin
            @(negedge core_clk);
            if (s_axi_arvalid && ar_count != ar_start) begin
                s_axi_arvalid = 1'b0;
                taken_edge = ar_edge;
            end
            if (r_count != r_start) begin
                data = r_data;
                response = r_response;
                answer_edge = r_edge;
                break;
            end
        end
        // Withdrawn only on a hang, which the caller clears with an AXI reset
        s_axi_arvalid = 1'b0;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        int b_start;
        int aw_start;
        int w_start;
        b_start = b_count;
        aw_start = aw_count;
        w_start = w_count;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        response = 'x;
        for (int count = 0; count < ANSWER_LIMIT; count++) begin
            @(negedge core_clk);
            if (aw_count != aw_start)
                s_axi_awvalid = 1'b0;
            if (w_count != w_start)
                s_axi_wvalid = 1'b0;
            if (b_count != b_start) begin
                response = b_response;
                break;
            end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        logic [1:0] response;
        longint taken_edge;
        longint answer_edge;
        axi_read(address, 0, data, response, taken_edge, answer_edge);
        if (answer_edge < 0)
            error($sformatf("%s: read of %04h not answered in %0d cycles", what, address, ANSWER_LIMIT));
        else if (response !== OKAY || data !== expected)
            error($sformatf("%s: read of %04h gave %08h response %0d, expected %08h OKAY",
                            what, address, data, response, expected));
    endtask

    task automatic write_check(input logic [15:0] address, input logic [31:0] data, input string what);
        logic [1:0] response;
        axi_write(address, data, response);
        if (response !== OKAY)
            error($sformatf("%s: write of %08h to %04h answered %0d", what, data, address, response));
    endtask

    // Resets
    task automatic reset_both();
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        trk_valid = 1'b0;
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        wait_cycles(2 * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        wait_cycles(12);
    endtask

    task automatic reset_core();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        wait_cycles(12);
    endtask

    // Setup
    function automatic logic [63:0] with_parity(input logic [62:0] body);
        return {^body, body};
    endfunction

    logic [63:0] road_word = with_parity(63'h0000_01A5_C3E7_7531);
    logic [63:0] other_road_word = with_parity(63'h2BAD_0170_1234_5678);
    logic [31:0] id_value;
    int read_latency = 0;

    task automatic setup_case();
        logic [31:0] data;
        logic [1:0] response;
        longint taken_edge;
        longint answer_edge;
        begin_case("setup");
        reset_both();

        axi_read(A_ID, 0, data, response, taken_edge, answer_edge);
        id_value = data;
        if (response !== OKAY || data[31:16] !== 16'h4754)
            error($sformatf("ID reads %08h response %0d", data, response));
        else
            read_latency = int'(answer_edge - taken_edge);

        write_check(A_ROAD, road_word[31:0], "road low half");
        write_check(A_ROAD + 4, road_word[63:32], "road high half");
        write_check(A_OTHER_ROAD, other_road_word[31:0], "other road low half");
        write_check(A_OTHER_ROAD + 4, other_road_word[63:32], "other road high half");

        axi_read(A_ROAD, 0, data, response, taken_edge, answer_edge);
        if (response !== OKAY || data !== road_word[31:0])
            error($sformatf("road low half reads %08h response %0d", data, response));
        if (answer_edge - taken_edge > read_latency)
            read_latency = int'(answer_edge - taken_edge);
        read_check(A_ROAD + 4, road_word[63:32], "road high half");
        read_check(A_CONTROL, 32'h0, "CONTROL");
        read_check(A_STATUS, 32'h1, "STATUS");
        if (read_latency == 0)
            error("no read latency measured");
        end_case($sformatf("ID %08h, roads written, a read is answered %0d core cycles after it is taken",
                           id_value, read_latency));
    endtask

    // Reads across a core reset
    // Edges are counted from fall_edge, the first rising edge after core_rst_n
    // falls. The core enters reset at entry = fall_edge + 3 and runs again
    // from release_edge + 3, where release_edge = fall_edge + 32 is the first
    // edge after the rise. The expected outcomes are:
    //
    //   s_axi_*ready    fall at the first axi_clk edge at or after
    //                   fall_edge + 2 (entry or entry - 1), 0 after every
    //                   edge up to release_edge + 2
    //   s_axi_*ready    rise at the first axi_clk edge at or after
    //                   release_edge + 3 or release_edge + 4
    //   trk_ready and   0 after every edge from entry to release_edge + 2
    //   map_ready
    //   read taken at   SLVERR, data 0
    //   entry - 3 to
    //   release_edge + 2
    //   read taken      OKAY with the old value or SLVERR with data 0, and
    //   earlier         OKAY when answered before entry
    //   read taken      OKAY with the value after the reset
    //   after that
    //
    // The rise is accepted at either edge because "one core_clk cycle after
    // the core has left reset" can be counted from its last edge in reset or
    // from its first edge out of it. A read taken at entry - 3 or later raises
    // req at the next axi_clk edge, and the core sees req one cycle after
    // that, at entry at the earliest, so it can never be carried out. Where an
    // earlier read turns from OKAY to SLVERR depends on the command pipeline's
    // depth, which is not fixed at the ports, so only the pair of outcomes is
    // checked there.
    task automatic reset_read_sweep(input int kind, input bit entry_on_axi);
        logic [15:0] address;
        logic [31:0] before_value;
        logic [31:0] after_value;
        string kind_name;
        string outcomes;
        int offsets [$];
        int last_okay;
        int first_slverr;
        int trials;
        longint fall_seen;
        longint rise_seen;

        case (kind)
            K_ID: begin
                address = A_ID;
                before_value = id_value;
                after_value = id_value;
                kind_name = "id";
            end
            K_CONTROL: begin
                address = A_CONTROL;
                before_value = 32'h1;
                after_value = 32'h0;
                kind_name = "control";
            end
            K_ROAD_LOW: begin
                address = A_ROAD;
                before_value = road_word[31:0];
                after_value = road_word[31:0];
                kind_name = "road_low";
            end
            default: begin
                address = A_ROAD + 4;
                before_value = road_word[63:32];
                after_value = road_word[63:32];
                kind_name = "road_high";
            end
        endcase
        if (entry_on_axi)
            begin_case({"reset_read_", kind_name, "_entry_on_axi_edge"});
        else
            begin_case({"reset_read_", kind_name, "_entry_between_axi_edges"});

        // Offer edges relative to entry
        for (int offset = -(read_latency + 8); offset <= 6; offset++)
            offsets.push_back(offset);
        for (int offset = CORE_RESET_CYCLES - 6; offset <= CORE_RESET_CYCLES + 2; offset++)
            offsets.push_back(offset);

        outcomes = "";
        last_okay = NONE;
        first_slverr = NONE;
        trials = 0;
        foreach (offsets[index]) begin
            logic [31:0] data;
            logic [1:0] response;
            longint taken_edge;
            longint answer_edge;
            longint fall_edge;
            longint entry;
            longint release_edge;
            longint ready_fall;
            longint ready_rise;
            longint rise_early;
            longint rise_late;
            int r_start;
            int take_offset;
            bit after_reset;
            string where;

            if (kind == K_CONTROL)
                write_check(A_CONTROL, 32'h1, "set RUN");
            wait_cycles(4);

            entry = cycle + read_latency + 20;
            if (is_axi_edge(entry) != entry_on_axi)
                entry++;
            fall_edge = entry - 3;
            release_edge = fall_edge + CORE_RESET_CYCLES;
            ready_fall = axi_edge_from(fall_edge + 2);
            rise_early = axi_edge_from(release_edge + 3);
            rise_late = axi_edge_from(release_edge + 4);
            r_start = r_count;
            history_start = cycle;

            fork
                begin
                    until_edge(fall_edge);
                    core_rst_n = 1'b0;
                    until_edge(release_edge);
                    core_rst_n = 1'b1;
                end
                axi_read(address, entry + offsets[index], data, response, taken_edge, answer_edge);
            join
            until_edge(release_edge + QUIET_CYCLES);
            trials++;

            take_offset = int'(taken_edge - entry);
            where = $sformatf("offered at entry%s, taken at entry%s", signed_text(offsets[index]), signed_text(take_offset));

            // Exactly one response
            if (taken_edge < 0 || answer_edge < 0) begin
                error($sformatf("%s: %s", where, taken_edge < 0 ? "never taken" : "never answered"));
                outcomes = {outcomes, "x"};
                reset_both();
                continue;
            end
            if (r_count != r_start + 1)
                error($sformatf("%s: %0d responses", where, r_count - r_start));

            // Outcome
            after_reset = taken_edge > release_edge + 2;
            if (after_reset) begin
                if (response !== OKAY || data !== after_value)
                    error($sformatf("%s, after the reset: %08h response %0d, expected %08h OKAY",
                                    where, data, response, after_value));
                outcomes = {outcomes, "A"};
            end else if (taken_edge >= entry - 3) begin
                if (response !== SLVERR || data !== 32'h0)
                    error($sformatf("%s, core could not carry it out: %08h response %0d, expected SLVERR with data 0",
                                    where, data, response));
                outcomes = {outcomes, response === SLVERR ? "S" : "?"};
            end else begin
                if (response === OKAY && data !== before_value)
                    error($sformatf("%s: OKAY with %08h, expected %08h", where, data, before_value));
                else if (response === SLVERR && data !== 32'h0)
                    error($sformatf("%s: SLVERR with data %08h", where, data));
                else if (response !== OKAY && response !== SLVERR)
                    error($sformatf("%s: response %0d", where, response));
                if (answer_edge < entry && response !== OKAY)
                    error($sformatf("%s: answered %0d at entry%s, before the core entered reset",
                                    where, response, signed_text(answer_edge - entry)));
                outcomes = {outcomes, response === OKAY ? "O" : (response === SLVERR ? "S" : "?")};
            end
            if (!after_reset && response === OKAY && (last_okay == NONE || take_offset > last_okay))
                last_okay = take_offset;
            if (!after_reset && response === SLVERR && (first_slverr == NONE || take_offset < first_slverr))
                first_slverr = take_offset;

            // Readies around the reset
            if (sampled(ready_fall, H_AWREADY) !== 1'b1 || sampled(ready_fall, H_WREADY) !== 1'b1)
                error($sformatf("%s: awready/wready not 1 ahead of their fall at entry%s", where, signed_text(ready_fall - entry)));
            if (taken_edge >= ready_fall && sampled(ready_fall, H_ARREADY) !== 1'b1)
                error($sformatf("%s: arready not 1 ahead of its fall at entry%s", where, signed_text(ready_fall - entry)));
            for (longint edge_index = ready_fall + 1; edge_index <= release_edge + 3; edge_index++) begin
                if (axi_readies(edge_index) !== 3'b000) begin
                    error($sformatf("%s: wready, awready, arready %03b after edge entry%s, expected 0", where,
                                    axi_readies(edge_index), signed_text(edge_index - 1 - entry)));
                    break;
                end
            end
            fall_seen = ready_fall - entry;
            ready_rise = -1;
            for (longint edge_index = ready_fall + 2; edge_index <= release_edge + QUIET_CYCLES - 1; edge_index++) begin
                if (sampled(edge_index, H_AWREADY) === 1'b1 && sampled(edge_index, H_WREADY) === 1'b1) begin
                    ready_rise = edge_index - 1;
                    break;
                end
            end
            rise_seen = ready_rise - release_edge;
            if (ready_rise < 0)
                error($sformatf("%s: awready and wready never rose after the reset", where));
            else if (ready_rise != rise_early && ready_rise != rise_late)
                error($sformatf("%s: awready and wready rose at release%s, expected release%s or release%s", where,
                                signed_text(ready_rise - release_edge), signed_text(rise_early - release_edge),
                                signed_text(rise_late - release_edge)));
            if (sampled(fall_edge, H_MAP_READY) !== 1'b1)
                error($sformatf("%s: map_ready 0 ahead of the reset with no map held", where));
            for (longint edge_index = entry + 1; edge_index <= release_edge + 3; edge_index++) begin
                if (sampled(edge_index, H_TRK_READY) !== 1'b0 || sampled(edge_index, H_MAP_READY) !== 1'b0) begin
                    error($sformatf("%s: trk_ready %b map_ready %b after edge entry%s, core in reset", where,
                                    sampled(edge_index, H_TRK_READY), sampled(edge_index, H_MAP_READY),
                                    signed_text(edge_index - 1 - entry)));
                    break;
                end
            end

            // State after the reset
            read_check(A_CONTROL, 32'h0, $sformatf("%s, CONTROL after the reset", where));
            read_check(A_STATUS, 32'h1, $sformatf("%s, STATUS after the reset", where));
            read_check(A_ID, id_value, $sformatf("%s, ID after the reset", where));
            read_check(A_ROAD, road_word[31:0], $sformatf("%s, road low half", where));
            read_check(A_ROAD + 4, road_word[63:32], $sformatf("%s, road high half", where));
            read_check(A_OTHER_ROAD, other_road_word[31:0], $sformatf("%s, other road low half", where));
            read_check(A_OTHER_ROAD + 4, other_road_word[63:32], $sformatf("%s, other road high half", where));
        end

        end_case($sformatf({"%0d reads offered at entry%s to entry+6 and entry%s to entry%s: %s ",
                            "(last OKAY taken at %s, first SLVERR at %s), readies fell at entry%s and rose at release%s"},
                           trials, signed_text(offsets[0]), signed_text(CORE_RESET_CYCLES - 6),
                           signed_text(CORE_RESET_CYCLES + 2), outcomes,
                           offset_text(last_okay), offset_text(first_slverr),
                           signed_text(fall_seen), signed_text(rise_seen)));
    endtask

    // Tracker stream
    longint frame_edges [0:31];
    int frame_beats;

    task automatic offer_beat(input int index);
        trk_valid = 1'b1;
        trk_data = {3{32'h5A00_0000 | index}};
        trk_last = (index == 31);
    endtask

    // One frame of 32 beats, offered from edge first_edge, with a pause of
    // some cycles ahead of beat 31
    task automatic send_frame(input longint first_edge, input int pause, input int limit);
        int start;
        int beat;
        until_edge(first_edge);
        start = beat_count;
        frame_beats = 0;
        beat = 0;
        offer_beat(0);
        for (int count = 0; count < limit; count++) begin
            @(negedge core_clk);
            if (beat_count != start + frame_beats) begin
                frame_edges[beat] = beat_edge;
                frame_beats++;
                if (beat == 31)
                    break;
                if (beat == 30 && pause > 0) begin
                    trk_valid = 1'b0;
                    wait_cycles(pause);
                end
                beat++;
                offer_beat(beat);
            end
        end
        trk_valid = 1'b0;
        trk_last = 1'b0;
    endtask

    function automatic string ready_text(input longint first_edge, input longint last_edge);
        string text = "";
        for (longint edge_index = first_edge; edge_index <= last_edge; edge_index++)
            text = {text, edge_index == first_edge ? "" : ",", sampled(edge_index, H_TRK_READY) ? "1" : "0"};
        return text;
    endfunction

    task automatic start_running();
        reset_core();
        write_check(A_CONTROL, 32'h1, "set RUN");
        wait_cycles(4);
    endtask

    // trk_ready while beat 31 is awaited alternates 1,0,1,... from the cycle
    // after beat 30, and beat 31 is taken in a cycle with trk_ready at 1.
    task automatic beat_31_case(input int pause);
        longint beat_30_edge;
        int awaited;
        string seen;
        begin_case($sformatf("beat31_pause%0d", pause));
        start_running();
        history_start = cycle;
        send_frame(cycle, pause, 200);
        wait_cycles(4);

        awaited = (pause % 2 == 0) ? pause + 1 : pause + 2;
        if (frame_beats != 32) begin
            error($sformatf("%0d beats taken, expected 32", frame_beats));
            end_case("frame not taken");
            return;
        end
        for (int beat = 1; beat <= 30; beat++)
            if (frame_edges[beat] != frame_edges[0] + beat)
                error($sformatf("beat %0d taken %0d cycles after beat 0", beat, frame_edges[beat] - frame_edges[0]));
        beat_30_edge = frame_edges[30];
        seen = ready_text(beat_30_edge + 1, frame_edges[31]);
        if (frame_edges[31] != beat_30_edge + awaited)
            error($sformatf("beat 31 taken %0d cycles after beat 30, expected %0d", frame_edges[31] - beat_30_edge, awaited));
        for (int step = 0; step < awaited; step++)
            if (sampled(beat_30_edge + 1 + step, H_TRK_READY) !== (step % 2 == 0)) begin
                error($sformatf("trk_ready %s while beat 31 was awaited, expected it to alternate from 1", seen));
                break;
            end
        if (sampled(frame_edges[31] + 1, H_TRK_READY) !== 1'b0)
            error("trk_ready 1 in the cycle after beat 31");
        end_case($sformatf("trk_ready %s while beat 31 was awaited, 32 beats taken", seen));
    endtask

    // RUN cleared
    // clear_delay is the distance from the offer of the CONTROL write to the
    // edge at which RUN is cleared. The first case measures it, and the others
    // rely on it to place beat 0, then check it again.
    localparam int NO_FRAME = 1000;
    longint clear_delay = -1;

    task automatic run_clear_case(input int beat_offset);
        longint write_edge;
        longint clear_edge;
        longint planned_clear;
        longint expected_edge;
        logic [1:0] response;
        string name;

        case (beat_offset)
            NO_FRAME: name = "run_clear_no_frame";
            default: name = $sformatf("run_clear_frame_at_clear%s", signed_text(beat_offset));
        endcase
        begin_case(name);
        start_running();
        if (!is_axi_edge(cycle))
            wait_cycles(1);
        write_edge = cycle;
        planned_clear = write_edge + clear_delay;
        history_start = cycle;

        fork
            axi_write(A_CONTROL, 32'h0, response);
            if (beat_offset != NO_FRAME)
                send_frame(planned_clear + beat_offset, 0, 80);
        join
        wait_cycles(QUIET_CYCLES + 4);

        clear_edge = -1;
        for (longint edge_index = write_edge; edge_index < cycle - 1; edge_index++) begin
            if (sampled(edge_index, H_RUN) === 1'b1 && sampled(edge_index + 1, H_RUN) === 1'b0) begin
                clear_edge = edge_index;
                break;
            end
        end
        if (response !== OKAY)
            error($sformatf("write of 0 to CONTROL answered %0d", response));
        if (clear_edge < 0) begin
            error("RUN never cleared");
            end_case("could not run");
            return;
        end
        if (clear_delay < 0)
            clear_delay = clear_edge - write_edge;
        else if (clear_edge != planned_clear) begin
            error($sformatf("RUN cleared %0d cycles after the write, %0d when measured", clear_edge - write_edge, clear_delay));
            end_case("could not place the frame");
            return;
        end
        if (sampled(clear_edge, H_TRK_READY) !== 1'b1)
            error("trk_ready 0 ahead of the clearing edge");

        if (beat_offset == NO_FRAME) begin
            if (sampled(clear_edge + 1, H_TRK_READY) !== 1'b1)
                error("trk_ready 0 in the cycle after the clearing edge");
            for (longint edge_index = clear_edge + 2; edge_index <= clear_edge + QUIET_CYCLES; edge_index++)
                if (sampled(edge_index, H_TRK_READY) !== 1'b0) begin
                    error($sformatf("trk_ready %b %0d cycles after the clearing edge",
                                    sampled(edge_index, H_TRK_READY), edge_index - 1 - clear_edge));
                    break;
                end
            end_case($sformatf("trk_ready after the clearing edge: %s", ready_text(clear_edge + 1, clear_edge + 8)));
            return;
        end

        if (beat_offset >= 2) begin
            if (frame_beats != 0)
                error($sformatf("%0d beats taken of a frame offered %0d cycles after the clearing edge", frame_beats, beat_offset));
            end_case($sformatf("%0d beats taken, trk_ready from the clearing edge %s", frame_beats,
                               ready_text(clear_edge + 1, clear_edge + 8)));
            return;
        end

        if (frame_beats != 32) begin
            error($sformatf("%0d beats taken, expected 32", frame_beats));
            end_case($sformatf("trk_ready from the clearing edge %s", ready_text(clear_edge + 1, clear_edge + 8)));
            return;
        end
        if (frame_edges[0] != clear_edge + beat_offset)
            error($sformatf("beat 0 taken at clear%s, offered for clear%s", signed_text(frame_edges[0] - clear_edge),
                            signed_text(beat_offset)));
        // Icarus ignores a break in a loop whose body declares a variable
        for (int beat = 1; beat < 32; beat++) begin
            expected_edge = frame_edges[0] + beat + ((beat_offset == 1) ? 1 : 0);
            if (frame_edges[beat] != expected_edge) begin
                error($sformatf("beat %0d taken at clear%s, expected clear%s", beat,
                                signed_text(frame_edges[beat] - clear_edge), signed_text(expected_edge - clear_edge)));
                break;
            end
        end
        if (beat_offset == 1 && sampled(frame_edges[0] + 1, H_TRK_READY) !== 1'b0)
            error("trk_ready not 0 in the cycle after beat 0");
        for (longint edge_index = frame_edges[31] + 1; edge_index < cycle - 1; edge_index++)
            if (sampled(edge_index, H_TRK_READY) !== 1'b0) begin
                error($sformatf("trk_ready %b %0d cycles after the frame, RUN at 0",
                                sampled(edge_index, H_TRK_READY), edge_index - frame_edges[31]));
                break;
            end
        end_case($sformatf("beat 0 at clear%s, beat 31 at clear%s, trk_ready after beat 0 %s",
                           signed_text(frame_edges[0] - clear_edge), signed_text(frame_edges[31] - clear_edge),
                           ready_text(frame_edges[0] + 1, frame_edges[0] + 4)));
    endtask

    initial begin
        setup_case();

        for (int kind = K_ID; kind <= K_ROAD_HIGH; kind++) begin
            reset_read_sweep(kind, 1'b1);
            reset_read_sweep(kind, 1'b0);
        end

        for (int pause = 0; pause < 8; pause++)
            beat_31_case(pause);

        run_clear_case(NO_FRAME);
        for (int offset = -2; offset <= 2; offset++)
            run_clear_case(offset);

        $display("DONE %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL watchdog: simulation still running at 20 ms, in case %s", case_name);
        $finish;
    end

endmodule
