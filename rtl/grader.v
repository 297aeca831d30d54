// Grade record register on the grade stream, and the eight-worst table
module grader (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_asserted,
    input  wire         scan_en,

    input  wire         record_load,
    input  wire [47:0]  record_lba,
    input  wire [7:0]   record_iterations,
    input  wire [15:0]  record_flips,
    input  wire [7:0]   record_status,
    input  wire [47:0]  record_reserved,

    output wire         grd_valid,
    input  wire         grd_ready,
    output wire [127:0] grd_data,
    output wire         record_sent,
    output wire         record_pending,

    input  wire         worst_clear,
    input  wire         snapshot_take,
    input  wire [2:0]   snapshot_entry,
    output wire         snapshot_valid,
    output wire [47:0]  snapshot_lba,
    output wire [15:0]  snapshot_flips,
    output wire [7:0]   snapshot_iterations,
    output wire         snapshot_limit,
    output wire [7:0]   worst_valid
);

    wire data_clk;

    reg         valid_q;
    reg [127:0] data_q;

    // output register
    // A record is loaded only while the register is empty, so a load and a
    // transfer never meet.
    always @(posedge clk) begin
        if (rst)
            valid_q <= 1'b0;
        else if (record_load)
            valid_q <= 1'b1;
        else if (grd_ready)
            valid_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst)
            assert (!(record_load && valid_q));
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // held as the complement, for the same reason as the assembly register
    always @(posedge data_clk) begin
        data_q <= ~{record_lba, record_iterations, record_flips, record_status, record_reserved};
    end

    // Decoded records only; a framing error has status bit 2.
    worst_table u_worst (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .offer               (record_load & ~record_status[2]),
        .lba                 (record_lba),
        .iterations          (record_iterations),
        .flips               (record_flips),
        .limit               (record_status[1]),
        .clear               (worst_clear),
        .snapshot_take       (snapshot_take),
        .snapshot_entry      (snapshot_entry),
        .snapshot_valid      (snapshot_valid),
        .snapshot_lba        (snapshot_lba),
        .snapshot_flips      (snapshot_flips),
        .snapshot_iterations (snapshot_iterations),
        .snapshot_limit      (snapshot_limit),
        .valid_flags         (worst_valid)
    );

    // grd_valid is low from the moment the core reset falls, two edges before
    // the synchronized reset clears valid_q and what record_sent did.
    assign grd_valid = valid_q & ~rst_asserted;
    assign grd_data = ~data_q;
    assign record_sent = valid_q & grd_ready;
    assign record_pending = valid_q;

endmodule
