// Edge-sign store: sign(Q) of every edge group of the iteration, in two banks
// chosen by the parity of the schedule position. A position's signs are read at
// its issue and rewritten in place five cycles later, so the read and write of
// one cycle fall in different banks unless pass 1 stalled in between.
module sign_store (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // pass 1 read, issued next cycle
    input  wire          read,
    input  wire [10:0]   read_position,

    // sign write, landing next cycle
    input  wire          write,
    input  wire [10:0]   write_position,
    input  wire [63:0]   q_signs,
    input  wire          stop,

    output wire [63:0]   read_signs0,
    output wire [63:0]   read_signs1
);

    // The stop decision suppresses the next iteration's writes.
    (* keep *) reg stop_copy_sign;

    always @(posedge clk) begin
        if (rst) begin
            stop_copy_sign <= 1'b0;
        end else begin
            stop_copy_sign <= stop;
        end
    end

    // write word: sign(Q) of each lane, bits 64 to 77 zero
    reg  [63:0] signs;
    wire        signs_clk;

    clock_gate u_signs_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (signs_clk)
    );

    always @(posedge signs_clk) begin
        signs <= q_signs;
    end

    wire [77:0] pin_word = {14'd0, signs};

    wire [1:0]  pin_enable;
    wire [1:0]  pin_write;
    wire [21:0] pin_address;
    // Bits 64 to 77 of each bank come back zero and are left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [155:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [127:0] signs_read;

    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire write_here = write & (write_position[0] == bank) & ~stop_copy_sign;
            wire read_here = read & (read_position[0] == bank);

            // macro input registers
            reg        enable;
            reg        write_enable;
            reg [10:0] address;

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
                address <= {1'b0, write_here ? write_position[10:1] : read_position[10:1]};
            end

            assign pin_enable[bank] = enable;
            assign pin_write[bank] = write_enable;
            assign pin_address[11 * bank +: 11] = address;

            // output registers load in the cycle after a read
            reg read_strobe;

            always @(posedge clk) begin
                if (rst) begin
                    read_strobe <= 1'b0;
                end else begin
                    read_strobe <= enable & ~write_enable;
                end
            end

            // Bits 64 to 77 are always zero and are not registered.
            for (half = 0; half < 2; half = half + 1) begin : g_half
                localparam integer WIDTH = half ? 25 : 39;

                reg  [WIDTH - 1:0] data;
                wire               data_clk;

                clock_gate u_data_gate (
                    .clk         (clk),
                    .enable      (read_strobe),
                    .test_enable (scan_en),
                    .gated_clk   (data_clk)
                );

                always @(posedge data_clk) begin
                    data <= macro_data[78 * bank + 39 * half +: WIDTH];
                end

                assign signs_read[64 * bank + 39 * half +: WIDTH] = data;
            end

            always @(posedge clk) begin
                if (!rst) begin
                    assert (!(read_here && write_here));
                end
            end
        end
    endgenerate

    assign read_signs0 = signs_read[63:0];
    assign read_signs1 = signs_read[127:64];

    // macros
    sram_2048x39 u_sign0_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[0]),
        .we          (pin_write[0]),
        .addr        (pin_address[10:0]),
        .wdata       (pin_word[38:0]),
        .rdata       (macro_data[38:0])
    );

    sram_2048x39 u_sign0_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[0]),
        .we          (pin_write[0]),
        .addr        (pin_address[10:0]),
        .wdata       (pin_word[77:39]),
        .rdata       (macro_data[77:39])
    );

    sram_2048x39 u_sign1_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[1]),
        .we          (pin_write[1]),
        .addr        (pin_address[21:11]),
        .wdata       (pin_word[38:0]),
        .rdata       (macro_data[116:78])
    );

    sram_2048x39 u_sign1_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[1]),
        .we          (pin_write[1]),
        .addr        (pin_address[21:11]),
        .wdata       (pin_word[77:39]),
        .rdata       (macro_data[155:117])
    );

endmodule
