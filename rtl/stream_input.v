// Detector stream input. Beats are counted into block columns of 24 beats,
// each beat landing in its own 32-bit slot of the assembly register, and a
// full column goes to the input buffer in the cycle after its 24th beat. A
// sector ends at det_last and is good only when that is beat 4,608; it then
// waits in the buffer until the sequencer takes it, and a first beat is
// accepted only while the buffer holds no such sector. The slot count is kept
// one-hot, so that det_valid meets only an AND on its way to the slot gates
// and the buffer's port.
module stream_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_asserted,
    input  wire         scan_en,

    input  wire         det_valid,
    output wire         det_ready,
    input  wire [31:0]  det_llr,
    input  wire [47:0]  det_lba,
    input  wire         det_last,

    input  wire         take,
    output wire         buffer_full,
    output wire [47:0]  sector_lba,
    output wire         sector_framing,

    output wire         write_next,
    output wire [7:0]   write_column,
    output wire [767:0] column_data
);

    wire beat;
    wire first_beat;
    wire last_beat;
    wire column_end;
    wire sector_good;
    wire in_sector_next;
    wire full_next;
    wire count_clk;
    wire lba_clk;

    reg        ready_q;
    reg        in_sector;
    reg [23:0] slot_open;
    reg [7:0]  column;
    reg        last_column;
    reg        full_q;
    reg       framing_q;
    reg [47:0] lba_q;

    assign beat = det_valid & ready_q;
    assign first_beat = beat & ~in_sector;
    assign last_beat = beat & det_last;
    assign column_end = beat & slot_open[23];
    assign sector_good = last_column & slot_open[23];

    // beat and column count
    // The 4,608th beat closes every slot, so that later beats are taken and
    // dropped. The counters load only on a beat, through one clock gate, so
    // that det_valid reaches one gate rather than every counter bit.
    wire column_next = slot_open[23] & ~last_column;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | beat),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (rst || last_beat) begin
            in_sector <= 1'b0;
            slot_open <= 24'd1;
            column <= 8'd0;
            last_column <= 1'b0;
        end else begin
            in_sector <= 1'b1;
            slot_open <= {slot_open[22:0], column_next};
            if (column_next) begin
                column <= column + 8'd1;
                last_column <= (column == 8'd190);
            end
        end
    end

    // buffer state and ready
    // A sector in the buffer never overlaps a sector in progress, so the take
    // and the end of a sector never meet in one cycle.
    assign in_sector_next = ~last_beat & (in_sector | beat);
    assign full_next = (full_q & ~take) | last_beat;

    always @(posedge clk) begin
        if (!rst)
            assert (!(take && (in_sector || !full_q)));
    end

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            full_q <= 1'b0;
            framing_q <= 1'b0;
        end else begin
            ready_q <= in_sector_next | ~full_next;
            full_q <= full_next;
            if (last_beat)
                framing_q <= ~sector_good;
        end
    end

    // sector address
    clock_gate u_lba_gate (
        .clk         (clk),
        .enable      (first_beat),
        .test_enable (scan_en),
        .gated_clk   (lba_clk)
    );

    always @(posedge lba_clk) begin
        lba_q <= det_lba;
    end

    // assembly register
    // The slots hold the complement, so that the flops' inverted outputs
    // drive the macro's write data with no inverter per bit.
    genvar index;
    generate
        for (index = 0; index < 24; index = index + 1) begin : g_slot
            wire slot_clk;
            reg [31:0] slot_q;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (beat & slot_open[index]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_q <= ~det_llr;
            end

            assign column_data[32 * index + 31:32 * index] = ~slot_q;
        end
    endgenerate

    // det_ready is low from the moment the core reset falls, two edges before
    // the synchronized reset clears ready_q. What the counters do with
    // det_valid in those edges is cleared with them.
    assign det_ready = ready_q & ~rst_asserted;
    assign buffer_full = full_q;
    assign sector_lba = lba_q;
    assign sector_framing = framing_q;
    assign write_next = column_end;
    assign write_column = column;

endmodule
