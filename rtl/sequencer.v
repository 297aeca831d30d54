// Sector sequencer. A complete sector is taken when the decoder is enabled,
// we are idle and the grade register is empty, and the settings are latched
// for it. A good sector is copied from the input buffer into the posterior
// banks one bank a cycle (column by column, bank 0 first), decoded and read
// out, and its record then goes to the grade register; a framing-error sector
// goes to its record at once.
module sequencer #(
    parameter BINS = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         enabled,
    input  wire         buffer_full,
    input  wire         record_pending,
    input  wire [47:0]  sector_lba,
    input  wire         sector_framing,
    output wire         take,
    output wire         busy,

    input  wire [4:0]   offset_setting,
    input  wire [7:0]   limit_setting,
    input  wire [3:0]   scale_setting,
    output wire [4:0]   offset,
    output wire [7:0]   iter_limit,
    output wire [3:0]   scale,

    output wire         read_next,
    output wire [7:0]   read_column,
    output wire [1:0]   read_bank,
    input  wire         read_grant,
    input  wire         read_valid,

    output wire         copy_write,
    output wire [1:0]   copy_bank,
    output wire [7:0]   copy_column,
    output wire         decode_start,
    input  wire         decode_done,
    input  wire         converged,
    input  wire [7:0]   iterations,
    output wire         readout_read,
    output wire [7:0]   readout_column,
    output wire         readout_last,
    input  wire         readout_done,

    output wire         record_load,
    output wire [47:0]  record_lba,
    output wire [7:0]   record_iterations,
    output wire [7:0]   record_status
);

    localparam IDLE = 3'd0;
    localparam COPY = 3'd1;
    localparam DECODE = 3'd2;
    localparam READOUT = 3'd3;
    localparam RECORD = 3'd4;
    localparam [1:0] LAST_PASS = (BINS != 0) ? 2'd2 : 2'd0;

    wire lba_clk;
    wire setting_clk;
    wire result_load;
    wire result_clk;
    wire issue_restart;
    wire issue_step;
    wire issue_clk;
    wire deliver_step;
    wire deliver_clk;

    reg [2:0]  state;
    reg        copy_issuing;
    reg        readout_issuing;
    reg [7:0]  issue_column;
    reg [1:0]  issue_bank;
    reg [7:0]  deliver_column;
    reg [1:0]  deliver_bank;
    reg        decode_start_q;
    reg        framing_q;
    reg        converged_q;
    reg        limit_hit_q;
    reg [7:0]  iterations_q;
    reg [47:0] lba_q;
    reg [4:0]  offset_q;
    reg [7:0]  limit_q;
    reg [3:0]  scale_q;

    assign take = (state == IDLE) & enabled & buffer_full & ~record_pending;

    // sector steps
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            copy_issuing <= 1'b0;
            readout_issuing <= 1'b0;
            decode_start_q <= 1'b0;
        end else begin
            decode_start_q <= 1'b0;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= sector_framing ? RECORD : COPY;
                        copy_issuing <= ~sector_framing;
                    end
                end
                COPY: begin
                    if (read_grant & (issue_column == 8'd191) & (issue_bank == 2'd2))
                        copy_issuing <= 1'b0;
                    if (read_valid & (deliver_column == 8'd191) & (deliver_bank == 2'd2)) begin
                        state <= DECODE;
                        decode_start_q <= 1'b1;
                    end
                end
                DECODE: begin
                    if (decode_done) begin
                        state <= READOUT;
                        readout_issuing <= 1'b1;
                    end
                end
                READOUT: begin
                    if (readout_issuing & (issue_column == 8'd191) & (issue_bank == LAST_PASS))
                        readout_issuing <= 1'b0;
                    if (readout_done)
                        state <= RECORD;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // decode results for the record
    // A take clears them, so that a framing-error record carries zeros.
    assign result_load = rst | take | ((state == DECODE) & decode_done);

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        if (rst | take) begin
            converged_q <= 1'b0;
            limit_hit_q <= 1'b0;
            iterations_q <= 8'd0;
        end else begin
            converged_q <= converged;
            limit_hit_q <= ~converged;
            iterations_q <= iterations;
        end
    end

    // column and bank counters
    // The issue counters serve the copy's buffer reads and then the readout,
    // where the bank counter counts the passes of the bins revision.
    assign issue_restart = take | decode_done | (readout_read & (issue_column == 8'd191));
    assign issue_step = (read_grant & (issue_bank == 2'd2)) | readout_read;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_restart | issue_step),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        issue_column <= issue_restart ? 8'd0 : issue_column + 8'd1;
    end

    always @(posedge clk) begin
        if (take | (read_grant & (issue_bank == 2'd2)))
            issue_bank <= 2'd0;
        else if (read_grant | (readout_read & (issue_column == 8'd191)))
            issue_bank <= issue_bank + 2'd1;
    end

    assign deliver_step = read_valid & (deliver_bank == 2'd2);

    clock_gate u_deliver_gate (
        .clk         (clk),
        .enable      (take | deliver_step),
        .test_enable (scan_en),
        .gated_clk   (deliver_clk)
    );

    always @(posedge deliver_clk) begin
        deliver_column <= take ? 8'd0 : deliver_column + 8'd1;
    end

    always @(posedge clk) begin
        if (take | (read_valid & (deliver_bank == 2'd2)))
            deliver_bank <= 2'd0;
        else if (read_valid)
            deliver_bank <= deliver_bank + 2'd1;
    end

    // settings for the sector
    clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (rst | take),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always @(posedge setting_clk) begin
        if (rst) begin
            offset_q <= 5'd0;
            limit_q <= 8'd1;
            scale_q <= 4'd0;
            framing_q <= 1'b0;
        end else begin
            offset_q <= offset_setting;
            limit_q <= (limit_setting == 8'd0) ? 8'd1 : limit_setting;
            scale_q <= scale_setting;
            framing_q <= sector_framing;
        end
    end

    // sector address
    clock_gate u_lba_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (lba_clk)
    );

    always @(posedge lba_clk) begin
        lba_q <= sector_lba;
    end

    assign busy = (state != IDLE);
    assign offset = offset_q;
    assign iter_limit = limit_q;
    assign scale = scale_q;

    assign read_next = copy_issuing;
    assign read_column = issue_column;
    assign read_bank = issue_bank;
    assign copy_write = read_valid;
    assign copy_bank = deliver_bank;
    assign copy_column = deliver_column;
    assign decode_start = decode_start_q;
    assign readout_read = readout_issuing;
    assign readout_column = issue_column;
    assign readout_last = (issue_column == 8'd191);

    assign record_load = (state == RECORD);
    assign record_lba = lba_q;
    assign record_iterations = iterations_q;
    assign record_status = {5'd0, framing_q, limit_hit_q, converged_q};

endmodule
