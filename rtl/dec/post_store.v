// Posterior store: three banks of two macros, with their input registers, the
// write select between pass 2 write-back and the sector copy, and output
// registers that load only after a read. Both writers fill one bank a cycle,
// so one write register serves all three banks. The readout port drives the
// macro pins straight through, so that its data is out of the output
// registers two cycles after the request, as a pass 1 read is.
module post_store (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // pass 1 read, issued next cycle
    input  wire          read,
    input  wire [1:0]    read_bank,
    input  wire [7:0]    read_column,

    // pass 2 write, landing next cycle
    input  wire          decode_start,
    input  wire          write,
    input  wire [1:0]    write_bank,
    input  wire [7:0]    write_column,
    input  wire [511:0]  write_word,
    input  wire          stop,

    // sector copy, landing next cycle
    input  wire          copy_write,
    input  wire [1:0]    copy_bank,
    input  wire [7:0]    copy_column,
    input  wire [511:0]  copy_data,

    // readout, read in this cycle
    input  wire          readout_read,
    input  wire [7:0]    readout_column,

    output wire [1535:0] read_data
);

    wire [2:0]    pin_enable;
    wire [2:0]    pin_write;
    wire [23:0]   pin_address;
    wire [1535:0] macro_data;

    // Write data, loaded only for a write. It is held inverted: the kit's
    // only flop has a QN output, which then drives the macro pins without an
    // inverter. The copy and the decode never overlap, so the source is
    // chosen by whether a decode runs, from the decode start to the cycle
    // after the stop decision, rather than by each copy write. The choice is
    // held once per 64 bits, beside the register.
    (* keep *) reg [7:0] write_back;
    reg                  stop_copy_word;

    always @(posedge clk) begin
        if (rst) begin
            write_back <= 8'd0;
            stop_copy_word <= 1'b0;
        end else begin
            write_back <= {8{decode_start}} | (write_back & {8{~stop_copy_word}});
            stop_copy_word <= stop;
        end
    end

    wire [511:0] next_word;
    reg  [511:0] word_inverted;
    wire         word_clk;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_part
            assign next_word[64 * part +: 64] = write_back[part] ? write_word[64 * part +: 64] : copy_data[64 * part +: 64];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(copy_write && write_back[0]));
            assert (!(write && !write_back[0]));
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write | copy_write),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_inverted <= ~next_word;
    end

    wire [511:0] pin_word = ~word_inverted;

    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            // The stop decision suppresses the next iteration's write-back.
            (* keep *) reg stop_copy_post;

            always @(posedge clk) begin
                if (rst) begin
                    stop_copy_post <= 1'b0;
                end else begin
                    stop_copy_post <= stop;
                end
            end

            wire write_here = write & (write_bank == bank) & ~stop_copy_post;
            wire read_here = read & (read_bank == bank);
            wire copy_here = copy_write & (copy_bank == bank);

            // macro input registers
            reg       enable;
            reg       write_enable;
            reg [7:0] address;

            always @(posedge clk) begin
                if (rst) begin
                    enable <= 1'b0;
                    write_enable <= 1'b0;
                end else begin
                    enable <= write_here | read_here | copy_here;
                    write_enable <= write_here | copy_here;
                end
            end

            always @(posedge clk) begin
                if (copy_here) begin
                    address <= copy_column;
                end else if (write_here) begin
                    address <= write_column;
                end else begin
                    address <= read_column;
                end
            end

            // readout drives the pins directly
            assign pin_enable[bank] = enable | readout_read;
            assign pin_write[bank] = write_enable;
            assign pin_address[8 * bank +: 8] = readout_read ? readout_column : address;

            // output registers load in the cycle after a read
            reg read_strobe;

            always @(posedge clk) begin
                if (rst) begin
                    read_strobe <= 1'b0;
                end else begin
                    read_strobe <= pin_enable[bank] & ~write_enable;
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

            // One access a cycle: read, write-back, copy or readout.
            always @(posedge clk) begin
                if (!rst) begin
                    assert (!(read_here && write_here));
                    assert (!(copy_write && (read || write)));
                    assert (!(readout_read && enable));
                end
            end
        end
    endgenerate

    // macros
    sram_256x256 u_bank0_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[0]),
        .we          (pin_write[0]),
        .addr        (pin_address[7:0]),
        .wdata       (pin_word[255:0]),
        .rdata       (macro_data[255:0])
    );

    sram_256x256 u_bank0_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[0]),
        .we          (pin_write[0]),
        .addr        (pin_address[7:0]),
        .wdata       (pin_word[511:256]),
        .rdata       (macro_data[511:256])
    );

    sram_256x256 u_bank1_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[1]),
        .we          (pin_write[1]),
        .addr        (pin_address[15:8]),
        .wdata       (pin_word[255:0]),
        .rdata       (macro_data[767:512])
    );

    sram_256x256 u_bank1_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[1]),
        .we          (pin_write[1]),
        .addr        (pin_address[15:8]),
        .wdata       (pin_word[511:256]),
        .rdata       (macro_data[1023:768])
    );

    sram_256x256 u_bank2_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[2]),
        .we          (pin_write[2]),
        .addr        (pin_address[23:16]),
        .wdata       (pin_word[255:0]),
        .rdata       (macro_data[1279:1024])
    );

    sram_256x256 u_bank2_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pin_enable[2]),
        .we          (pin_write[2]),
        .addr        (pin_address[23:16]),
        .wdata       (pin_word[511:256]),
        .rdata       (macro_data[1535:1280])
    );

endmodule
