// Core side of the APB handshake and the register file. A request is taken
// only after req has been seen low since our reset; its address and data are
// copied under a clock gate opened by the synchronized req, decoded in the
// next cycle, and answered with held read data, error and ack. Code window
// accesses go through the decoder's code port and wait for its ack.
module reg_file #(
    parameter BINS = 0,
    parameter STROBES = (BINS != 0) ? 3 : 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         req,
    input  wire [9:0]   req_address,
    input  wire         req_write,
    input  wire [31:0]  req_wdata,
    input  wire [STROBES - 1:0] req_strobe,
    output wire         ack,
    output wire [31:0]  ack_rdata,
    output wire         ack_error,
    output wire         core_active,

    output wire         enabled,
    output wire [4:0]   offset,
    output wire [7:0]   iter_limit,
    output wire [3:0]   llr_scale,
    output wire [20:0]  thresholds,
    output wire [125:0] layer_degree,

    input  wire         sector_busy,
    input  wire         buffer_full,
    input  wire         record_pending,
    input  wire         record_sent,
    input  wire         stall,

    output wire         worst_clear,
    output wire         snapshot_take,
    output wire [2:0]   snapshot_entry,
    input  wire         snapshot_valid,
    input  wire [47:0]  snapshot_lba,
    input  wire [15:0]  snapshot_flips,
    input  wire [7:0]   snapshot_iterations,
    input  wire         snapshot_limit,
    input  wire [7:0]   worst_valid,

    output wire         code_req,
    output wire         code_write,
    output wire [7:0]   code_addr,
    output wire [63:0]  code_wdata,
    input  wire         code_ack,
    input  wire [63:0]  code_rdata,
    output wire         validate_start,
    input  wire         validate_done,
    input  wire         validate_ok
);

    localparam HOLD = 3'd0;
    localparam IDLE = 3'd1;
    localparam ACCESS = 3'd2;
    localparam CODE_WAIT = 3'd3;
    localparam RESPOND = 3'd4;

    localparam [7:0] REVISION = (BINS != 0) ? 8'd1 : 8'd0;
    localparam [20:0] THRESHOLD_RESET = {7'd24, 7'd16, 7'd8};

    wire        req_seen;
    wire        capture;
    wire        capture_clk;
    wire        busy;
    wire        restricted;
    wire        in_access;
    wire        rdata_load;
    wire        rdata_clk;
    wire        offset_clk;
    wire        limit_clk;
    wire        scale_clk;
    wire        stall_clear;
    wire        stall_clk;
    wire        sector_clk;
    wire        staging_clk;

    reg [2:0]   state;
    reg         active_q;
    reg         ack_q;
    reg [31:0]  rdata_q;
    reg         error_q;

    reg [9:0]   address_inverted;
    reg         write_inverted;
    reg [31:0]  wdata_inverted;
    reg [STROBES - 1:0] strobe_inverted;
    wire [9:0]  address_q;
    wire        write_q;
    wire [31:0] wdata_q;
    wire [STROBES - 1:0] strobe_q;

    reg         enabled_q;
    reg         validating;
    reg         code_error;
    reg         validate_start_q;
    reg         code_req_q;
    reg [4:0]   offset_q;
    reg [7:0]   limit_q;
    reg [3:0]   scale_q;
    reg [31:0]  stall_count;
    reg [31:0]  sector_count;
    reg [31:0]  staging;

    // address map
    wire        is_id;
    wire        is_ctrl;
    wire        is_status;
    wire        is_offset;
    wire        is_limit;
    wire        is_scale;
    wire        is_stall;
    wire        is_sectors;
    wire        is_thresh;
    wire        is_worst_clear;
    wire        is_degree;
    wire        is_worst;
    wire        is_code;
    wire        mapped;
    wire        error_now;
    wire        write_now;
    wire [4:0]  degree_index;
    wire [1:0]  worst_word;
    wire        code_high;

    wire [3:0]  worst_count;
    wire        status_read;
    wire        id_read;
    wire [31:0] late_fields;

    reg [31:0]  read_value;
    integer     entry;

    // request synchronizer
    // No reset, so that after a core reset it shows the real req level.
    sync2 u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (req),
        .q   (req_seen)
    );

    // handshake
    assign capture = (state == IDLE) & req_seen;
    assign in_access = (state == ACCESS);

    always @(posedge clk) begin
        if (rst) begin
            state <= HOLD;
            ack_q <= 1'b0;
        end else begin
            case (state)
                HOLD: begin
                    if (~req_seen) begin
                        state <= IDLE;
                        ack_q <= 1'b0;
                    end
                end
                IDLE: begin
                    if (req_seen)
                        state <= ACCESS;
                end
                ACCESS: begin
                    if (is_code & ~error_now & (~write_q | code_high))
                        state <= CODE_WAIT;
                    else
                        state <= RESPOND;
                end
                CODE_WAIT: begin
                    if (code_ack) begin
                        state <= HOLD;
                        ack_q <= 1'b1;
                    end
                end
                default: begin
                    state <= HOLD;
                    ack_q <= 1'b1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst)
            active_q <= 1'b0;
        else
            active_q <= 1'b1;
    end

    // held response
    always @(posedge clk) begin
        if (in_access)
            error_q <= error_now;
    end

    assign rdata_load = (state == RESPOND) | ((state == CODE_WAIT) & code_ack);

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (state == RESPOND)
            rdata_q <= read_value | late_fields;
        else if (~write_q)
            rdata_q <= (code_high ? {16'd0, code_rdata[47:32]} : code_rdata[31:0]) | late_fields;
        else
            rdata_q <= late_fields;
    end

    // captured request
    // The held words are stable while req is up, and the gate opens only two
    // cycles after req is seen, so they are safe to take. They are captured
    // as the complement, which the pclk side's flops give without inverters.
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        address_inverted <= ~req_address;
        write_inverted <= ~req_write;
        wdata_inverted <= ~req_wdata;
        strobe_inverted <= ~req_strobe;
    end

    assign address_q = ~address_inverted;
    assign write_q = ~write_inverted;
    assign wdata_q = ~wdata_inverted;
    assign strobe_q = ~strobe_inverted;

    // decode
    assign is_id = (address_q == 10'd0);
    assign is_ctrl = (address_q == 10'd1);
    assign is_status = (address_q == 10'd2);
    assign is_offset = (address_q == 10'd3);
    assign is_limit = (address_q == 10'd4);
    assign is_scale = (address_q == 10'd5);
    assign is_stall = (address_q == 10'd6);
    assign is_sectors = (address_q == 10'd7);
    assign is_thresh = (address_q == 10'd8);
    assign is_worst_clear = (address_q == 10'd9);
    assign is_degree = (address_q >= 10'd16) & (address_q <= 10'd36);
    assign is_worst = (address_q[9:5] == 5'b00010) & (address_q[1:0] != 2'd3);
    assign is_code = address_q[9] & (address_q[8:6] != 3'b111);
    assign mapped = is_id | is_ctrl | is_status | is_offset | is_limit | is_scale | is_stall | is_sectors
                  | is_thresh | is_worst_clear | is_degree | is_worst | is_code;

    assign degree_index = address_q[4:0] - 5'd16;
    assign worst_word = address_q[1:0];
    assign code_high = address_q[0];

    // access rules
    assign busy = validating | sector_busy;
    assign restricted = enabled_q | busy;
    assign error_now = ~mapped
                     | ((is_code | (is_degree & write_q)) & restricted)
                     | (is_ctrl & write_q & busy & ~enabled_q);
    assign write_now = in_access & write_q & ~error_now;

    // control and validation
    always @(posedge clk) begin
        if (rst) begin
            enabled_q <= 1'b0;
            validating <= 1'b0;
            code_error <= 1'b0;
            validate_start_q <= 1'b0;
        end else begin
            validate_start_q <= 1'b0;
            if (validate_done) begin
                validating <= 1'b0;
                enabled_q <= validate_ok;
                code_error <= ~validate_ok;
            end else if (write_now & is_ctrl & strobe_q[0]) begin
                if (~wdata_q[0]) begin
                    enabled_q <= 1'b0;
                end else if (~restricted) begin
                    validating <= 1'b1;
                    code_error <= 1'b0;
                    validate_start_q <= 1'b1;
                end
            end
        end
    end

    // settings
    // Every register loads behind its own clock gate, which costs one cell
    // against a hold multiplexer per bit.
    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (rst | (write_now & is_offset & strobe_q[0])),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always @(posedge offset_clk) begin
        offset_q <= rst ? 5'd1 : wdata_q[4:0];
    end

    clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (rst | (write_now & is_limit & strobe_q[0])),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    always @(posedge limit_clk) begin
        limit_q <= rst ? 8'd16 : wdata_q[7:0];
    end

    clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (rst | (write_now & is_scale & strobe_q[0])),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    always @(posedge scale_clk) begin
        scale_q <= rst ? 4'd2 : wdata_q[3:0];
    end

    // layer degrees
    genvar layer;
    generate
        for (layer = 0; layer < 21; layer = layer + 1) begin : g_degree
            wire      degree_clk;
            reg [5:0] degree_q;

            clock_gate u_degree_gate (
                .clk         (clk),
                .enable      (rst | (write_now & is_degree & strobe_q[0] & (degree_index == layer))),
                .test_enable (scan_en),
                .gated_clk   (degree_clk)
            );

            always @(posedge degree_clk) begin
                degree_q <= rst ? 6'd0 : wdata_q[5:0];
            end

            assign layer_degree[6 * layer + 5:6 * layer] = degree_q;
        end
    endgenerate

    // bin thresholds
    generate
        if (BINS != 0) begin : g_thresholds
            genvar bin;
            for (bin = 0; bin < 3; bin = bin + 1) begin : g_bin
                wire      threshold_clk;
                reg [6:0] threshold_q;

                clock_gate u_threshold_gate (
                    .clk         (clk),
                    .enable      (rst | (write_now & is_thresh & strobe_q[bin])),
                    .test_enable (scan_en),
                    .gated_clk   (threshold_clk)
                );

                always @(posedge threshold_clk) begin
                    threshold_q <= rst ? THRESHOLD_RESET[7 * bin + 6:7 * bin] : wdata_q[8 * bin + 6:8 * bin];
                end

                assign thresholds[7 * bin + 6:7 * bin] = threshold_q;
            end
        end else begin : g_no_thresholds
            assign thresholds = 21'd0;
        end
    endgenerate

    // counters
    // A write to STALL_COUNT wins over a stall in the same cycle.
    assign stall_clear = rst | (write_now & is_stall);

    clock_gate u_stall_gate (
        .clk         (clk),
        .enable      (stall_clear | stall),
        .test_enable (scan_en),
        .gated_clk   (stall_clk)
    );

    always @(posedge stall_clk) begin
        stall_count <= stall_clear ? 32'd0 : stall_count + 32'd1;
    end

    clock_gate u_sector_gate (
        .clk         (clk),
        .enable      (rst | record_sent),
        .test_enable (scan_en),
        .gated_clk   (sector_clk)
    );

    always @(posedge sector_clk) begin
        sector_count <= rst ? 32'd0 : sector_count + 32'd1;
    end

    // code window
    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (write_now & is_code & ~code_high),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk) begin
        staging <= wdata_q;
    end

    always @(posedge clk) begin
        if (rst)
            code_req_q <= 1'b0;
        else
            code_req_q <= in_access & is_code & ~error_now & (~write_q | code_high);
    end

    // read data
    // The address decodes exclude each other, so the sources are ORed
    // rather than chained by priority.
    always @(*) begin
        read_value = ({32{is_id}} & {16'h6c64, 8'd64, REVISION})
                   | ({32{is_ctrl}} & {31'd0, enabled_q | validating})
                   | ({32{is_status}} & {27'd0, record_pending, buffer_full, busy, code_error, enabled_q})
                   | ({32{is_offset}} & {27'd0, offset_q})
                   | ({32{is_limit}} & {24'd0, limit_q})
                   | ({32{is_scale}} & {28'd0, scale_q})
                   | ({32{is_stall}} & stall_count)
                   | ({32{is_sectors}} & sector_count)
                   | ({32{is_thresh}} & {9'd0, thresholds[20:14], 1'b0, thresholds[13:7], 1'b0, thresholds[6:0]})
                   | ({32{is_worst & (worst_word == 2'd0)}} & snapshot_lba[31:0])
                   | ({32{is_worst & (worst_word == 2'd1)}} & {snapshot_flips, snapshot_lba[47:32]})
                   | ({32{is_worst & (worst_word == 2'd2)}} & {snapshot_valid, 15'd0, 6'd0, snapshot_limit,
                                                               snapshot_valid & ~snapshot_limit, snapshot_iterations});
        for (entry = 0; entry < 21; entry = entry + 1) begin
            if (is_degree & ({27'd0, degree_index} == entry))
                read_value = read_value | {26'd0, layer_degree[6 * entry +: 6]};
        end
        if (error_q | write_q)
            read_value = 32'd0;
    end

    // worst count and change level
    // The valid flags fill from entry 0 up, so the count is encoded from where
    // they end. These fields join the read data at the flops' inputs, outside
    // read_value, where the metal fix of release 1.4 added them on spare
    // cells, so that both releases compute the same read data.
    assign worst_count[3] = worst_valid[7];
    assign worst_count[2] = worst_valid[3] & ~worst_valid[7];
    assign worst_count[1] = (worst_valid[1] & ~worst_valid[3]) | (worst_valid[5] & ~worst_valid[7]);
    assign worst_count[0] = (worst_valid[0] & ~worst_valid[1]) | (worst_valid[2] & ~worst_valid[3])
                          | (worst_valid[4] & ~worst_valid[5]) | (worst_valid[6] & ~worst_valid[7]);

    assign status_read = is_status & ~write_q;
    assign id_read = is_id & ~write_q;
    assign late_fields = {23'd0, {4{status_read}} & worst_count, id_read, 4'd0};

    assign ack = ack_q;
    assign ack_rdata = rdata_q;
    assign ack_error = error_q;
    assign core_active = active_q;

    assign enabled = enabled_q;
    assign offset = offset_q;
    assign iter_limit = limit_q;
    assign llr_scale = scale_q;

    assign worst_clear = write_now & is_worst_clear;
    assign snapshot_take = in_access & ~write_q & is_worst & (worst_word == 2'd0);
    assign snapshot_entry = address_q[4:2];

    assign code_req = code_req_q;
    assign code_write = write_q;
    assign code_addr = address_q[8:1];
    assign code_wdata = {16'd0, wdata_q[15:0], staging};
    assign validate_start = validate_start_q;

endmodule
