// Input buffer: one block column of 192 LLRs per address in three macros.
// The copy reads a column once for each posterior bank, and only the bank's
// 64 LLRs (bits 3m + bank) are selected into the output register beside the
// macros. Stream writes win the single port; a copy read then waits a cycle.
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
    output wire         read_grant,
    output wire         read_valid,
    output wire [255:0] read_data
);

    wire         data_clk;
    wire [767:0] macro_data;
    wire [255:0] bank_data;

    reg       port_enable;
    reg       port_write;
    reg [7:0] port_address;
    reg [1:0] port_bank;
    reg       capture;
    reg [1:0] capture_bank;
    reg       valid_q;
    reg [255:0] data_q;

    // port
    assign read_grant = read_next & ~write_next;

    always @(posedge clk) begin
        if (rst) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
            capture <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            port_enable <= write_next | read_next;
            port_write <= write_next;
            capture <= port_enable & ~port_write;
            valid_q <= capture;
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
        capture_bank <= port_bank;
    end

    // macros
    sram_256x256 u_inbuf0 (
        .clk   (clk),
        .ce    (port_enable),
        .we    (port_write),
        .addr  (port_address),
        .wdata (write_data[255:0]),
        .rdata (macro_data[255:0])
    );

    sram_256x256 u_inbuf1 (
        .clk   (clk),
        .ce    (port_enable),
        .we    (port_write),
        .addr  (port_address),
        .wdata (write_data[511:256]),
        .rdata (macro_data[511:256])
    );

    sram_256x256 u_inbuf2 (
        .clk   (clk),
        .ce    (port_enable),
        .we    (port_write),
        .addr  (port_address),
        .wdata (write_data[767:512]),
        .rdata (macro_data[767:512])
    );

    // bank select
    genvar lane;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
            assign bank_data[4 * lane + 3:4 * lane] =
                (capture_bank == 2'd0) ? macro_data[12 * lane + 3:12 * lane] :
                (capture_bank == 2'd1) ? macro_data[12 * lane + 7:12 * lane + 4] :
                                         macro_data[12 * lane + 11:12 * lane + 8];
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

    assign read_valid = valid_q;
    assign read_data = data_q;

endmodule
