// Input buffer: one block column of 192 LLRs per address in three macros.
// The copy reads a column once for each posterior bank, and only the bank's
// 64 LLRs (bits 3m + bank) are selected into the output register beside the
// macros. They are then scaled into {decision, L0} and registered once more,
// so that the long way to the posterior banks starts from a register of its
// own. Stream writes win the single port; a copy read then waits a cycle.
module input_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         write_next,
    input  wire [7:0]   write_column,
    input  wire [767:0] write_data,

    input  wire         read_next,
    input  wire [7:0]   read_column,
    input  wire [1:0]   read_bank,
    input  wire [3:0]   scale,
    output wire         read_grant,
    output wire         read_valid,
    output wire [511:0] read_data
);

    wire         data_clk;
    wire         word_clk;
    wire [767:0] macro_data;
    wire [255:0] bank_data;
    wire [511:0] bank_word;

    reg       port_enable;
    reg       port_write;
    reg [7:0] port_address;
    reg [1:0] port_bank;
    reg       capture;
    reg       valid_q;
    reg       word_valid;
    reg [255:0] data_q;
    reg [511:0] word_q;

    // The bank select and the scale reach all 64 lanes, so each group of
    // eight lanes has its own copy. The scale only changes when a sector is
    // taken, before the copy's first read, so its copies follow it every
    // cycle.
    (* keep *) reg [23:0] capture_bank;
    (* keep *) reg [31:0] scales;

    // port
    assign read_grant = read_next & ~write_next;

    always @(posedge clk) begin
        if (rst) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
            capture <= 1'b0;
            valid_q <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            port_enable <= write_next | read_next;
            port_write <= write_next;
            capture <= port_enable & ~port_write;
            valid_q <= capture;
            word_valid <= valid_q;
        end
    end

    // The next sector refills a column only after the copy has read all
    // three banks of it.
    always @(posedge clk) begin
        if (!rst)
            assert (!(write_next && read_next && (write_column >= read_column)));
    end

    always @(posedge clk) begin
        port_address <= write_next ? write_column : read_column;
        port_bank <= read_bank;
        capture_bank <= {8{port_bank == 2'd2, port_bank == 2'd1, port_bank == 2'd0}};
        scales <= {8{scale}};
    end

    // macros
    sram_256x256 u_inbuf0 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (port_enable),
        .we          (port_write),
        .addr        (port_address),
        .wdata       (write_data[255:0]),
        .rdata       (macro_data[255:0])
    );

    sram_256x256 u_inbuf1 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (port_enable),
        .we          (port_write),
        .addr        (port_address),
        .wdata       (write_data[511:256]),
        .rdata       (macro_data[511:256])
    );

    sram_256x256 u_inbuf2 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (port_enable),
        .we          (port_write),
        .addr        (port_address),
        .wdata       (write_data[767:512]),
        .rdata       (macro_data[767:512])
    );

    // bank select
    genvar lane;
    genvar group;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
            wire [2:0] one_hot = capture_bank[3 * (lane / 8) +: 3];

            assign bank_data[4 * lane +: 4] = ({4{one_hot[0]}} & macro_data[12 * lane +: 4])
                                            | ({4{one_hot[1]}} & macro_data[12 * lane + 4 +: 4])
                                            | ({4{one_hot[2]}} & macro_data[12 * lane + 8 +: 4]);
        end
    endgenerate

    // output register
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= bank_data;
    end

    // scaling and the copy's word register
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_scale
            copy_scale u_scale (
                .bank_llr  (data_q[32 * group +: 32]),
                .scale     (scales[4 * group +: 4]),
                .bank_word (bank_word[64 * group +: 64])
            );
        end
    endgenerate

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (valid_q),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_q <= bank_word;
    end

    assign read_valid = word_valid;
    assign read_data = word_q;

endmodule
