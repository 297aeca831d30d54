// Eight-worst table, kept in order with entry 0 the worst. A record's key is
// {limit, iterations, flips}, and a new record is placed after every entry
// whose key is equal or greater, so the entries from that place on move down
// by one and the last falls out. The key comparisons are registered: the
// record is stable for a cycle before it is offered, and between offers only
// a clear changes the table. Each entry loads under its own clock gate, only
// when it changes. Reading word 0 of an entry copies it to the snapshot.
module worst_table (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        offer,
    input  wire [47:0] lba,
    input  wire [7:0]  iterations,
    input  wire [15:0] flips,
    input  wire        limit,
    input  wire        clear,

    input  wire        snapshot_take,
    input  wire [2:0]  snapshot_entry,
    output wire        snapshot_valid,
    output wire [47:0] snapshot_lba,
    output wire [15:0] snapshot_flips,
    output wire [7:0]  snapshot_iterations,
    output wire        snapshot_limit,

    output wire [7:0]  valid_flags
);

    wire [72:0] record;
    wire [24:0] key;
    wire [7:0]  ranks_above;
    wire [7:0]  keeps;
    wire        enter;
    wire [72:0] entry [0:7];
    wire        snapshot_clk;

    reg  [7:0]  valid;
    reg  [7:0]  keeps_q;
    reg         snapshot_valid_q;
    reg  [72:0] snapshot_q;

    // fields {limit, iterations, flips, lba}; the key is the upper 25 bits
    assign record = {limit, iterations, flips, lba};
    assign key = record[72:48];
    assign enter = offer & ~keeps[7];

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            wire        entry_clk;
            wire [72:0] entry_next;

            assign ranks_above[index] = valid[index] & (entry[index][72:48] >= key);

            if (index == 0) begin : g_head
                assign entry_next = record;
            end else begin : g_rest
                assign entry_next = keeps[index - 1] ? record : entry[index - 1];
            end

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (enter & ~keeps[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // Even entries are held as the complement. The kit's flops have an
            // inverted output only, so each entry's flops then drive the next
            // entry's select in the polarity it needs, without an inverter.
            if (index % 2 == 0) begin : g_complement
                reg [72:0] entry_inverted;

                always @(posedge entry_clk) begin
                    entry_inverted <= ~entry_next;
                end

                assign entry[index] = ~entry_inverted;
            end else begin : g_plain
                reg [72:0] entry_q;

                always @(posedge entry_clk) begin
                    entry_q <= entry_next;
                end

                assign entry[index] = entry_q;
            end
        end
    endgenerate

    // comparisons
    always @(posedge clk) begin
        if (rst | clear)
            keeps_q <= 8'd0;
        else
            keeps_q <= ranks_above;
    end

    assign keeps = keeps_q;

    // valid flags
    // A clear in the cycle of an insert wins, and the table is empty.
    always @(posedge clk) begin
        if (rst | clear)
            valid <= 8'd0;
        else if (enter)
            valid <= {valid[6:0], 1'b1} | keeps;
    end

    // snapshot
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_take | rst),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // The even and the odd entries are selected apart, each in the polarity
    // that its flops give, and meet in one final select.
    wire [72:0] even_selected = entry[{snapshot_entry[2:1], 1'b0}];
    wire [72:0] odd_complement = ~entry[{snapshot_entry[2:1], 1'b1}];
    wire [72:0] selected = snapshot_entry[0] ? ~odd_complement : even_selected;

    always @(posedge snapshot_clk) begin
        if (rst) begin
            snapshot_valid_q <= 1'b0;
            snapshot_q <= 73'd0;
        end else begin
            snapshot_valid_q <= valid[snapshot_entry];
            snapshot_q <= valid[snapshot_entry] ? selected : 73'd0;
        end
    end

    assign snapshot_valid = snapshot_valid_q;
    assign snapshot_lba = snapshot_q[47:0];
    assign snapshot_flips = snapshot_q[63:48];
    assign snapshot_iterations = snapshot_q[71:64];
    assign snapshot_limit = snapshot_q[72];

    assign valid_flags = valid;

endmodule
