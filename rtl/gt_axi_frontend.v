// AXI4-Lite slave on axi_clk at the west edge. It holds one write and one
// read, passes each complete access to the table engine over a four-phase
// req and ack handshake, and keeps the response until the master takes it.
// An access that finds the core's alive flag low before ack rises is answered
// SLVERR, because the core can no longer do it. So is a write that had a beat
// held when the core entered reset and had not yet been passed to the core: it
// is answered once its last beat is in, and never reaches the core.
module gt_axi_frontend (
    input  wire        clk,
    input  wire        reset,
    input  wire        core_reset,

    // Byte address bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] s_axi_awaddr,
    input  wire [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         req,
    output reg         req_write,
    output reg  [13:0] write_address,
    output reg  [31:0] write_data,
    output reg  [3:0]  write_strobe,
    output reg  [13:0] read_address,
    input  wire        ack,
    input  wire [1:0]  ack_response,
    input  wire [31:0] ack_data,
    input  wire        core_alive
);

    localparam [1:0] SLVERR = 2'b10;

    wire address_take = s_axi_awvalid & s_axi_awready;
    wire data_take = s_axi_wvalid & s_axi_wready;
    wire read_take = s_axi_arvalid & s_axi_arready;
    wire write_response_taken = s_axi_bvalid & s_axi_bready;
    wire read_response_taken = s_axi_rvalid & s_axi_rready;

    // Held beats
    always @(posedge clk) begin
        if (address_take)
            write_address <= s_axi_awaddr[15:2];
        if (data_take) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
        if (read_take)
            read_address <= s_axi_araddr[15:2];
    end

    reg address_held;
    reg data_held;
    reg read_held;
    reg write_issued;
    reg read_issued;
    reg write_lost;

    wire address_held_next = (address_held | address_take) & ~write_response_taken;
    wire data_held_next = (data_held | data_take) & ~write_response_taken;
    wire read_held_next = (read_held | read_take) & ~read_response_taken;

    // A write loses its place in the core when a beat of it is held, or taken,
    // at an edge at which the core is in reset or not yet alive again, and the
    // write has not been passed to the core. core_reset is 1 at an axi_clk edge
    // from the edge at which the core enters reset, or from the axi_clk edge
    // one core_clk cycle before it, so a beat taken at the entry edge is
    // caught; the readies fall at that same edge.
    wire core_down = core_reset | ~core_alive;
    wire write_lost_next = (write_lost | ((address_held_next | data_held_next) & ~write_issued & core_down)) &
                           ~write_response_taken;

    // Order of the core accesses
    // An access in progress keeps its own beats held until its response is
    // taken, and the handshake is idle again before that. A read and a write
    // therefore wait here together only when they became complete in the same
    // cycle, and then the write goes first.
    wire write_pending = address_held & data_held & ~write_issued;
    wire read_pending = read_held & ~read_issued;
    wire handshake_idle = ~req & ~ack;
    wire issue_write = handshake_idle & write_pending & ~write_lost;
    wire refuse_write = write_pending & write_lost;
    wire issue_read = handshake_idle & read_pending & ~write_pending;

    // Answer from the core, or SLVERR once the core is gone
    wire        answer = req & (ack | ~core_alive);
    wire [1:0]  response = ack ? ack_response : SLVERR;
    wire [31:0] response_data = ack ? ack_data : 32'd0;

    wire ready_allowed = ~core_reset & core_alive;

    always @(posedge clk) begin
        if (reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= 2'b00;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= 2'b00;
            address_held <= 1'b0;
            data_held <= 1'b0;
            read_held <= 1'b0;
            write_issued <= 1'b0;
            read_issued <= 1'b0;
            write_lost <= 1'b0;
            req <= 1'b0;
        end else begin
            s_axi_awready <= ready_allowed & ~address_held_next;
            s_axi_wready <= ready_allowed & ~data_held_next;
            s_axi_arready <= ready_allowed & ~read_held_next;
            address_held <= address_held_next;
            data_held <= data_held_next;
            read_held <= read_held_next;
            write_lost <= write_lost_next;

            if (issue_write | issue_read)
                req <= 1'b1;
            else if (answer)
                req <= 1'b0;

            if (issue_write | refuse_write)
                write_issued <= 1'b1;
            else if (write_response_taken)
                write_issued <= 1'b0;

            if (issue_read)
                read_issued <= 1'b1;
            else if (read_response_taken)
                read_issued <= 1'b0;

            if ((answer & req_write) | refuse_write)
                s_axi_bvalid <= 1'b1;
            else if (write_response_taken)
                s_axi_bvalid <= 1'b0;
            if (refuse_write)
                s_axi_bresp <= SLVERR;
            else if (answer & req_write)
                s_axi_bresp <= response;

            if (answer & ~req_write)
                s_axi_rvalid <= 1'b1;
            else if (read_response_taken)
                s_axi_rvalid <= 1'b0;
            if (answer & ~req_write)
                s_axi_rresp <= response;
        end
    end

    // Command and responses
    always @(posedge clk) begin
        if (issue_write | issue_read)
            req_write <= issue_write;
        if (answer & ~req_write)
            s_axi_rdata <= response_data;
    end

endmodule
