// Minima store: the check state of every row group, four macros side by
// side at address 3l + g. The final state of a row group is captured in the
// write registers when it is complete and written in the next cycle that no
// old-state read needs.
module min_store (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          capture,
    input  wire [1023:0] states,

    // old-state read, issued next cycle
    input  wire          read,
    input  wire [5:0]    read_address,

    // new-state write, landing next cycle
    input  wire          write,
    input  wire [5:0]    write_address,
    input  wire          stop,

    output wire [1023:0] read_data
);

    // The stop decision suppresses the next iteration's writes.
    (* keep *) reg stop_copy_min;

    always @(posedge clk) begin
        if (rst) begin
            stop_copy_min <= 1'b0;
        end else begin
            stop_copy_min <= stop;
        end
    end

    wire write_now = write & ~stop_copy_min;

    // macro input registers
    reg       enable;
    reg       write_enable;
    reg [5:0] address;

    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            enable <= read | write_now;
            write_enable <= write_now;
        end
    end

    always @(posedge clk) begin
        address <= write_now ? write_address : read_address;
    end

    reg read_strobe;

    always @(posedge clk) begin
        if (rst) begin
            read_strobe <= 1'b0;
        end else begin
            read_strobe <= enable & ~write_enable;
        end
    end

    wire [1023:0] pin_word;
    wire [1023:0] macro_data;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            // Write registers, loaded with a complete final state and held
            // inverted, so that the flops' QN outputs drive the macro pins.
            reg  [255:0] word_inverted;
            wire         word_clk;

            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word_inverted <= ~states[256 * part +: 256];
            end

            assign pin_word[256 * part +: 256] = ~word_inverted;

            // output registers
            reg  [255:0] data;
            wire         data_clk;

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (read_strobe),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                data <= macro_data[256 * part +: 256];
            end

            assign read_data[256 * part +: 256] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read && write_now));
        end
    end

    // macros
    sram_64x256 u_min0 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (enable),
        .we          (write_enable),
        .addr        (address),
        .wdata       (pin_word[255:0]),
        .rdata       (macro_data[255:0])
    );

    sram_64x256 u_min1 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (enable),
        .we          (write_enable),
        .addr        (address),
        .wdata       (pin_word[511:256]),
        .rdata       (macro_data[511:256])
    );

    sram_64x256 u_min2 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (enable),
        .we          (write_enable),
        .addr        (address),
        .wdata       (pin_word[767:512]),
        .rdata       (macro_data[767:512])
    );

    sram_64x256 u_min3 (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (enable),
        .we          (write_enable),
        .addr        (address),
        .wdata       (pin_word[1023:768]),
        .rdata       (macro_data[1023:768])
    );

endmodule
