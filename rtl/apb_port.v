// APB4 slave on pclk. Every access is handed to the core clock domain by a
// four-phase level handshake: we hold address, data and direction in
// registers, raise req, and end the transfer when the synchronized ack rises,
// taking the core's held read data and error. While the core is seen in reset
// an access ends at once with PSLVERR, and a request that is up is withdrawn.
// A new request goes up only while ack is seen low, also after our own reset.
module apb_port #(
    parameter STROBES = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_asserted,
    input  wire        scan_en,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    output wire        req,
    output wire [9:0]  req_address,
    output wire        req_write,
    output wire [31:0] req_wdata,
    output wire [STROBES - 1:0] req_strobe,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error,
    input  wire        core_active
);

    wire ack_seen;
    wire active_seen;
    wire start;
    wire load;
    wire held_clk;
    wire rdata_load;
    wire rdata_clk;

    reg        req_q;
    reg        ready_q;
    reg        error_q;
    reg [31:0] rdata_inverted;
    reg [9:0]  address_q;
    reg        write_q;
    reg [31:0] wdata_q;
    reg [STROBES - 1:0] strobe_q;

    // synchronizers
    // They have no reset, so after either reset they already show the
    // other side's real level and never a reset value.
    sync2 u_ack_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (ack),
        .q   (ack_seen)
    );

    sync2 u_active_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (core_active),
        .q   (active_seen)
    );

    // transfer control
    // The setup phase starts the request; the cycle with PREADY high ends the
    // transfer, so a select seen then belongs to the ending transfer.
    assign start = psel & ~ready_q & ~req_q;
    assign load = start & active_seen & ~ack_seen;

    always @(posedge clk) begin
        if (rst) begin
            req_q <= 1'b0;
            ready_q <= 1'b0;
            error_q <= 1'b0;
        end else if (req_q & ~active_seen) begin
            req_q <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
        end else if (req_q & ack_seen) begin
            req_q <= 1'b0;
            ready_q <= 1'b1;
            error_q <= ack_error;
        end else if (start & ~active_seen) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
        end else begin
            req_q <= req_q | load;
            ready_q <= 1'b0;
            error_q <= 1'b0;
        end
    end

    // read data
    // PRDATA is held as the complement, so that the flops' inverted outputs
    // drive the port; it is 0 after reset and on an error.
    assign rdata_load = rst | (req_q & (ack_seen | ~active_seen)) | (start & ~active_seen);

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata_inverted <= (rst | ~active_seen) ? 32'hffff_ffff : ~ack_rdata;
    end

    // held request
    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        address_q <= paddr[11:2];
        write_q <= pwrite;
        wdata_q <= pwdata;
        strobe_q <= pstrb[STROBES - 1:0];
    end

    assign prdata = ~rdata_inverted;
    // PREADY is low from the moment presetn falls, two edges before the
    // synchronized reset clears ready_q.
    assign pready = ready_q & ~rst_asserted;
    assign pslverr = error_q;
    assign req = req_q;
    assign req_address = address_q;
    assign req_write = write_q;
    assign req_wdata = wdata_q;
    assign req_strobe = strobe_q;

endmodule
