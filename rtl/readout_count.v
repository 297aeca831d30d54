// Readout counts. Each readout cycle brings the 192 posterior words of one
// column, and we count the bits whose sign differs from their channel decision
// (flips). The bins revision reads the sector three times, comparing every bit
// with one threshold per pass, and counts flips in the first pass only. Each
// count passes a four-stage tree, each stage behind its own clock gate: sums
// of 8 bits (4 for the thresholds, whose comparators take part of the
// cycle), a sum per posterior bank, the column sum, and the sector total.
// The banks lie far apart, so only the small bank sums travel to the column
// adder.
module readout_count #(
    parameter BINS = 0
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          clear,
    input  wire [20:0]   thresholds,
    input  wire          read,
    input  wire          read_last,
    input  wire [1535:0] readout_data,

    output wire [15:0]   flips,
    output wire [47:0]   low_counts,
    output wire          done
);

    localparam KINDS = (BINS != 0) ? 2 : 1;

    // |L| < T as a carry chain: with U = T - 1 and the one's complement
    // magnitude m, |L| = m + sign(L), and m + sign(L) <= U exactly when
    // m + ~U + sign(L) has no carry out of seven bits. bound holds ~U.
    function automatic below;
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
    wire stage_c_clk;
    wire total_clk;
    wire pass_end;
    wire final_end;
    wire first_pass;

    wire [41:0] bound;
    wire        zero_a;

    reg read_d1;
    reg data_valid;
    reg stage_a_valid;
    reg stage_b_valid;
    reg stage_c_valid;
    reg last_d1;
    reg data_last;
    reg stage_a_last;
    reg stage_b_last;
    reg stage_c_last;
    reg done_q;

    // pipeline control
    always @(posedge clk) begin
        if (rst) begin
            read_d1 <= 1'b0;
            data_valid <= 1'b0;
            stage_a_valid <= 1'b0;
            stage_b_valid <= 1'b0;
            stage_c_valid <= 1'b0;
            last_d1 <= 1'b0;
            data_last <= 1'b0;
            stage_a_last <= 1'b0;
            stage_b_last <= 1'b0;
            stage_c_last <= 1'b0;
            done_q <= 1'b0;
        end else begin
            read_d1 <= read;
            data_valid <= read_d1;
            stage_a_valid <= data_valid;
            stage_b_valid <= stage_a_valid;
            stage_c_valid <= stage_b_valid;
            last_d1 <= read & read_last;
            data_last <= last_d1;
            stage_a_last <= data_last;
            stage_b_last <= stage_a_last;
            stage_c_last <= stage_b_last;
            done_q <= final_end;
        end
    end

    assign pass_end = stage_c_valid & stage_c_last;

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

    clock_gate u_stage_c_gate (
        .clk         (clk),
        .enable      (stage_b_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_c_clk)
    );

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (clear | (stage_c_valid & first_pass)),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    genvar kind;
    genvar bank;
    genvar group;
    generate
        for (kind = 0; kind < KINDS; kind = kind + 1) begin : g_kind
            localparam WIDTH = (kind == 0) ? 8 : 4;
            localparam GROUPS = 64 / WIDTH;
            localparam SUM_BITS = (kind == 0) ? 4 : 3;

            wire [20:0] bank_sums;
            wire [7:0]  column_sum;
            reg  [7:0]  column_q;

            for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
                wire [SUM_BITS * GROUPS - 1:0] group_sums;
                reg  [6:0]                     bank_sum;
                reg  [6:0]                     bank_q;

                // stage A: one count per group of lanes
                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    reg [SUM_BITS - 1:0] sum;
                    reg [SUM_BITS - 1:0] sum_q;
                    integer              lane;

                    always @(*) begin
                        sum = {SUM_BITS{1'b0}};
                        for (lane = 64 * bank + WIDTH * group; lane < 64 * bank + WIDTH * (group + 1); lane = lane + 1) begin
                            if (kind == 0)
                                sum = sum + {{(SUM_BITS - 1){1'b0}}, readout_data[8 * lane + 7] ^ readout_data[8 * lane + 6]};
                            else
                                sum = sum + {{(SUM_BITS - 1){1'b0}}, below(readout_data[8 * lane + 6 -: 7], bound[7 * (lane / 32) +: 7])};
                        end
                    end

                    always @(posedge stage_a_clk) begin
                        sum_q <= sum;
                    end

                    assign group_sums[SUM_BITS * group +: SUM_BITS] = sum_q;
                end

                // stage B: bank sum
                // A threshold of 0 admits no bit, which the chain alone
                // cannot express, so its bank sums are forced to 0.
                integer part;

                always @(*) begin
                    bank_sum = 7'd0;
                    for (part = 0; part < GROUPS; part = part + 1)
                        bank_sum = bank_sum + {{(7 - SUM_BITS){1'b0}}, group_sums[SUM_BITS * part +: SUM_BITS]};
                end

                always @(posedge stage_b_clk) begin
                    if (kind == 0)
                        bank_q <= bank_sum;
                    else
                        bank_q <= bank_sum & {7{~zero_a}};
                end

                assign bank_sums[7 * bank +: 7] = bank_q;
            end

            // stage C: column sum
            assign column_sum = {1'b0, bank_sums[6:0]} + {1'b0, bank_sums[13:7]} + {1'b0, bank_sums[20:14]};

            always @(posedge stage_c_clk) begin
                column_q <= column_sum;
            end

            if (kind == 0) begin : g_flips
                reg [15:0] total_q;

                always @(posedge total_clk) begin
                    if (clear)
                        total_q <= 16'd0;
                    else
                        total_q <= total_q + {8'd0, column_q};
                end

                assign flips = total_q;
            end else begin : g_low
                // One adder serves the three passes: at the end of the first
                // two passes the running count moves on to the next register.
                wire        low_clk;
                wire        shift_clk;
                wire        shift;
                wire [15:0] running;
                reg  [15:0] first_q;
                reg  [15:0] second_q;
                reg  [15:0] running_q;

                assign shift = pass_end & ~final_end;
                assign running = running_q + {8'd0, column_q};

                clock_gate u_low_gate (
                    .clk         (clk),
                    .enable      (clear | stage_c_valid),
                    .test_enable (scan_en),
                    .gated_clk   (low_clk)
                );

                clock_gate u_shift_gate (
                    .clk         (clk),
                    .enable      (clear | shift),
                    .test_enable (scan_en),
                    .gated_clk   (shift_clk)
                );

                always @(posedge low_clk) begin
                    if (clear | shift)
                        running_q <= 16'd0;
                    else
                        running_q <= running;
                end

                always @(posedge shift_clk) begin
                    if (clear) begin
                        first_q <= 16'd0;
                        second_q <= 16'd0;
                    end else begin
                        first_q <= second_q;
                        second_q <= running;
                    end
                end

                assign low_counts = {first_q, second_q, running_q};
            end
        end
    endgenerate

    // passes and thresholds
    // The thresholds are latched at the sector's take and move forward by one
    // at each pass end seen at the comparators, so the front register always
    // holds the bound of the pass being compared. The bound is held once per
    // 32 lanes, beside their comparators.
    generate
        if (BINS != 0) begin : g_passes
            wire       bound_clk;
            wire       take_clk;
            wire       pass_clk;
            (* keep *) reg [41:0] bound_q;
            reg        zero_q;
            reg        zero_a_q;
            reg  [6:0] second_q;
            reg  [6:0] third_q;
            reg  [1:0] passes_done;

            wire [6:0] take_bound = ~(thresholds[6:0] - 7'd1);
            wire [6:0] next_bound = ~(second_q - 7'd1);
            wire       take_zero = (thresholds[6:0] == 7'd0);
            wire       next_zero = (second_q == 7'd0);

            clock_gate u_bound_gate (
                .clk         (clk),
                .enable      (clear | (data_valid & data_last)),
                .test_enable (scan_en),
                .gated_clk   (bound_clk)
            );

            always @(posedge bound_clk) begin
                bound_q <= {6{clear ? take_bound : next_bound}};
                zero_q <= clear ? take_zero : next_zero;
                second_q <= clear ? thresholds[13:7] : third_q;
            end

            clock_gate u_take_gate (
                .clk         (clk),
                .enable      (clear),
                .test_enable (scan_en),
                .gated_clk   (take_clk)
            );

            always @(posedge take_clk) begin
                third_q <= thresholds[20:14];
            end

            always @(posedge stage_a_clk) begin
                zero_a_q <= zero_q;
            end

            clock_gate u_pass_gate (
                .clk         (clk),
                .enable      (clear | pass_end),
                .test_enable (scan_en),
                .gated_clk   (pass_clk)
            );

            always @(posedge pass_clk) begin
                if (clear)
                    passes_done <= 2'd0;
                else
                    passes_done <= passes_done + 2'd1;
            end

            assign bound = bound_q;
            assign zero_a = zero_a_q;
            assign first_pass = (passes_done == 2'd0);
            assign final_end = pass_end & (passes_done == 2'd2);
        end else begin : g_one_pass
            assign bound = 42'd0;
            assign zero_a = 1'b0;
            assign first_pass = 1'b1;
            assign final_end = pass_end;
            assign low_counts = 48'd0;
        end
    endgenerate

    assign done = done_q;

endmodule
