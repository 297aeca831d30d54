// Readout counts. Each readout cycle brings the 192 posterior words of one
// column; we count the bits whose sign differs from their channel decision
// (flips) and, in the bins revision, the bits with |L| below each threshold.
// The counts pass a three-stage tree: sums of 12 bits, the column sum, and
// the sector accumulator, each stage behind its own clock gate.
module readout_count #(
    parameter BINS = 0
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          clear,
    input  wire          read,
    input  wire          read_last,
    input  wire [1535:0] readout_data,
    input  wire [20:0]   bounds,
    input  wire [2:0]    bound_zero,

    output wire [15:0]   flips,
    output wire [47:0]   low_counts,
    output wire          done
);

    localparam KINDS = (BINS != 0) ? 4 : 1;

    // |L| < T as a carry chain: with U = T - 1 and the one's complement
    // magnitude m, |L| = m + sign(L), and m + sign(L) <= U exactly when
    // m + ~U + sign(L) has no carry out of seven bits. bound holds ~U.
    function below;
        input [6:0] value;
        input [6:0] bound;
        reg   [5:0] magnitude;
        reg         carry;
        integer     position;
        begin
            magnitude = value[5:0] ^ {6{value[6]}};
            carry = value[6];
            for (position = 0; position < 6; position = position + 1)
                carry = (magnitude[position] & bound[position]) | (magnitude[position] & carry)
                      | (bound[position] & carry);
            below = ~(carry & bound[6]);
        end
    endfunction

    wire stage_a_clk;
    wire stage_b_clk;
    wire total_clk;

    reg read_d1;
    reg data_valid;
    reg stage_a_valid;
    reg stage_b_valid;
    reg last_d1;
    reg data_last;
    reg stage_a_last;
    reg stage_b_last;
    reg done_q;

    // pipeline control
    always @(posedge clk) begin
        if (rst) begin
            read_d1 <= 1'b0;
            data_valid <= 1'b0;
            stage_a_valid <= 1'b0;
            stage_b_valid <= 1'b0;
            last_d1 <= 1'b0;
            data_last <= 1'b0;
            stage_a_last <= 1'b0;
            stage_b_last <= 1'b0;
            done_q <= 1'b0;
        end else begin
            read_d1 <= read;
            data_valid <= read_d1;
            stage_a_valid <= data_valid;
            stage_b_valid <= stage_a_valid;
            last_d1 <= read & read_last;
            data_last <= last_d1;
            stage_a_last <= data_last;
            stage_b_last <= stage_a_last;
            done_q <= stage_b_last;
        end
    end

    clock_gate u_stage_a_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_a_clk)
    );

    clock_gate u_stage_b_gate (
        .clk         (clk),
        .enable      (stage_a_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_b_clk)
    );

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (clear | stage_b_valid),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    genvar kind;
    genvar group;
    generate
        for (kind = 0; kind < KINDS; kind = kind + 1) begin : g_kind
            localparam BIN = (kind == 0) ? 0 : kind - 1;

            wire [6:0]  bound;
            wire [63:0] group_sums;
            reg  [7:0]  column_sum;
            reg  [7:0]  column_q;
            reg  [15:0] total_q;

            assign bound = bounds[7 * BIN + 6:7 * BIN];

            // stage A: twelve bits per group
            for (group = 0; group < 16; group = group + 1) begin : g_group
                reg [3:0] sum;
                reg [3:0] sum_q;
                integer   lane;

                always @(*) begin
                    sum = 4'd0;
                    for (lane = 12 * group; lane < 12 * group + 12; lane = lane + 1) begin
                        if (kind == 0)
                            sum = sum + {3'd0, readout_data[8 * lane + 7] ^ readout_data[8 * lane + 6]};
                        else
                            sum = sum + {3'd0, below(readout_data[8 * lane + 6 -: 7], bound)};
                    end
                end

                always @(posedge stage_a_clk) begin
                    sum_q <= sum;
                end

                assign group_sums[4 * group + 3:4 * group] = sum_q;
            end

            // stage B: column sum
            integer part;

            always @(*) begin
                column_sum = 8'd0;
                for (part = 0; part < 16; part = part + 1)
                    column_sum = column_sum + {4'd0, group_sums[4 * part + 3 -: 4]};
            end

            always @(posedge stage_b_clk) begin
                column_q <= column_sum;
            end

            // sector total
            // A threshold of 0 admits no bit, which the chain alone cannot
            // express, so its total is held at 0.
            always @(posedge total_clk) begin
                if (clear)
                    total_q <= 16'd0;
                else if ((kind == 0) || ~bound_zero[BIN])
                    total_q <= total_q + {8'd0, column_q};
            end

            if (kind == 0) begin : g_flips
                assign flips = total_q;
            end else begin : g_low
                assign low_counts[16 * (3 - kind) + 15:16 * (3 - kind)] = total_q;
            end
        end

        if (BINS == 0) begin : g_no_bins
            assign low_counts = 48'd0;
        end
    endgenerate

    assign done = done_q;

endmodule
