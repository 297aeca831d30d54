// Q store: two banks alternating by row group, each two macros. Pass 1
// writes the Q registers of the array straight in, and pass 2 reads them back
// into output registers that load only after a read.
module q_store (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // pass 1 write, landing next cycle
    input  wire          write,
    input  wire          write_bank,
    input  wire [4:0]    write_address,
    input  wire [511:0]  write_word,
    input  wire          stop,

    // pass 2 read, issued next cycle
    input  wire          read,
    input  wire          read_bank,
    input  wire [4:0]    read_address,

    output wire [1023:0] read_data
);

    // The stop decision suppresses the next iteration's writes.
    (* keep *) reg stop_copy_q;

    always @(posedge clk) begin
        if (rst) begin
            stop_copy_q <= 1'b0;
        end else begin
            stop_copy_q <= stop;
        end
    end

    wire [1:0]    pin_enable;
    wire [1:0]    pin_write;
    wire [11:0]   pin_address;
    wire [1023:0] macro_data;

    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire write_here = write & (write_bank == bank) & ~stop_copy_q;
            wire read_here = read & (read_bank == bank);

            // macro input registers
            reg       enable;
            reg       write_enable;
            reg [5:0] address;

            always @(posedge clk) begin
                if (rst) begin
                    enable <= 1'b0;
                    write_enable <= 1'b0;
                end else begin
                    enable <= write_here | read_here;
                    write_enable <= write_here;
                end
            end

            always @(posedge clk) begin
                address <= {1'b0, write_here ? write_address : read_address};
            end

            assign pin_enable[bank] = enable;
            assign pin_write[bank] = write_enable;
            assign pin_address[6 * bank +: 6] = address;

            // output registers load in the cycle after a read
            reg read_strobe;

            always @(posedge clk) begin
                if (rst) begin
                    read_strobe <= 1'b0;
                end else begin
                    read_strobe <= enable & ~write_enable;
                end
            end

            for (half = 0; half < 2; half = half + 1) begin : g_half
                reg  [255:0] data;
                wire         data_clk;

                clock_gate u_data_gate (
                    .clk         (clk),
                    .enable      (read_strobe),
                    .test_enable (scan_en),
                    .gated_clk   (data_clk)
                );

                always @(posedge data_clk) begin
                    data <= macro_data[512 * bank + 256 * half +: 256];
                end

                assign read_data[512 * bank + 256 * half +: 256] = data;
            end

            // pass 1 and pass 2 never meet in one bank
            always @(posedge clk) begin
                if (!rst) begin
                    assert (!(read_here && write_here));
                end
            end
        end
    endgenerate

    // macros
    sram_64x256 u_q0_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[0]),
        .we          (pin_write[0]),
        .addr        (pin_address[5:0]),
        .wdata       (write_word[255:0]),
        .rdata       (macro_data[255:0])
    );

    sram_64x256 u_q0_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[0]),
        .we          (pin_write[0]),
        .addr        (pin_address[5:0]),
        .wdata       (write_word[511:256]),
        .rdata       (macro_data[511:256])
    );

    sram_64x256 u_q1_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[1]),
        .we          (pin_write[1]),
        .addr        (pin_address[11:6]),
        .wdata       (write_word[255:0]),
        .rdata       (macro_data[767:512])
    );

    sram_64x256 u_q1_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[1]),
        .we          (pin_write[1]),
        .addr        (pin_address[11:6]),
        .wdata       (write_word[511:256]),
        .rdata       (macro_data[1023:768])
    );

endmodule
