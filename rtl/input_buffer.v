// Input buffer: one block column of 192 LLRs per address in three macros
module input_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         write_next,
    input  wire [7:0]   write_column,
    input  wire [767:0] write_data,

    input  wire         read_next,
    input  wire [7:0]   read_column,
    output wire         read_grant,
    output wire         read_valid,
    output wire [767:0] read_data
);

    wire         data_clk;
    wire [767:0] macro_data;

    reg       port_enable;
    reg       port_write;
    reg [7:0] port_address;
    reg       capture;
    reg       valid_q;
    reg [767:0] data_q;

    // port
    // Stream writes win the single port; the copy read waits a cycle.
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

    always @(posedge clk) begin
        port_address <= write_next ? write_column : read_column;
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

    // output register beside the macros
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= macro_data;
    end

    assign read_valid = valid_q;
    assign read_data = data_q;

endmodule
