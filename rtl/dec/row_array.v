// The 64 row lanes with the per-row-group state around them: two final-state
// slots that pass 2 reads, alternating by row group, with the offset already
// taken off the magnitudes so that the lanes only pick one. Pass 1 takes the
// old state straight from the minima store's output registers. The lane
// registers run on clocks gated per eight lanes, so the array is quiet between
// sectors.
module row_array (
    input  wire          clk,
    input  wire          scan_en,
    input  wire [4:0]    offset,

    // pass 1 stages
    input  wire [1023:0] min_read,
    input  wire          valid_t2,
    input  wire [7:0]    first_iteration,
    input  wire [39:0]   edge_t2,
    input  wire          sign_bank_t2,
    input  wire [63:0]   sign_read0,
    input  wire [63:0]   sign_read1,
    input  wire          valid_t3,
    input  wire          first_t3,
    input  wire [511:0]  posterior,
    input  wire          valid_t4,
    input  wire [7:0]    first_t4,
    input  wire [4:0]    edge_t4,
    input  wire          capture,
    input  wire          slot_t5,

    // pass 2 stages
    input  wire          valid_u0,
    input  wire          slot_u0,
    input  wire          valid_u1,
    input  wire [39:0]   edge_u1,
    input  wire          valid_u2,
    input  wire          first_u2,
    input  wire [511:0]  q_read0,
    input  wire [511:0]  q_read1,

    output wire [511:0]  q_words,
    output wire [1023:0] states,
    output wire [511:0]  new_posterior,
    output wire          pass1_changed,
    output wire          pass2_failed
);

    wire [63:0] changed_pass1;
    wire [63:0] parity;
    wire [63:0] changed_pass2;

    wire [63:0] sign_read = sign_bank_t2 ? sign_read1 : sign_read0;

    // The offset reaches 192 subtractors, so each group of eight lanes takes
    // its own copy. It only changes when a sector is taken, long before that
    // sector's decode, so the copies simply follow it every cycle.
    (* keep *) reg [39:0] offsets;

    always @(posedge clk) begin
        offsets <= {8{offset}};
    end

    // Clock gates per eight lanes: two slots, then the lane stages.
    wire [7:0] enables;

    assign enables[0] = capture & ~slot_t5;
    assign enables[1] = capture & slot_t5;
    assign enables[2] = valid_t2;
    assign enables[3] = valid_t3;
    assign enables[4] = valid_t4;
    assign enables[5] = valid_u1;
    assign enables[6] = valid_u2;
    assign enables[7] = valid_u0;

    wire [7:0] gated [0:7];

    genvar kind;
    genvar group;
    genvar lane;
    generate
        for (kind = 0; kind < 8; kind = kind + 1) begin : g_kind
            for (group = 0; group < 8; group = group + 1) begin : g_group
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (enables[kind]),
                    .test_enable (scan_en),
                    .gated_clk   (gated[kind][group])
                );
            end
        end

        for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
            wire [15:0] final_state = states[16 * lane +: 16];

            // magnitudes max(min - offset, 0)
            wire [4:0] lane_offset = offsets[5 * (lane / 8) +: 5];
            wire [5:0] final_less1 = {1'b0, final_state[4:0]} - {1'b0, lane_offset};
            wire [5:0] final_less2 = {1'b0, final_state[9:5]} - {1'b0, lane_offset};

            // final-state slots {P, index, magnitude2, magnitude1}
            wire [15:0] final_slot = {final_state[15:10],
                                      final_less2[5] ? 5'd0 : final_less2[4:0],
                                      final_less1[5] ? 5'd0 : final_less1[4:0]};
            reg [15:0] slot0;
            reg [15:0] slot1;

            always @(posedge gated[0][lane / 8]) begin
                slot0 <= final_slot;
            end

            always @(posedge gated[1][lane / 8]) begin
                slot1 <= final_slot;
            end

            // Each lane keeps its own slot select for u+1 and Q bank select
            // for u+2, so that a select reaches only this lane's muxes.
            reg slot_select_u1;
            reg slot_select_u2;

            always @(posedge gated[7][lane / 8]) begin
                slot_select_u1 <= slot_u0;
            end

            always @(posedge gated[5][lane / 8]) begin
                slot_select_u2 <= slot_select_u1;
            end

            wire [15:0] slot_now = slot_select_u1 ? slot1 : slot0;
            wire [7:0]  q_read = slot_select_u2 ? q_read1[8 * lane +: 8] : q_read0[8 * lane +: 8];

            row_lane u_lane (
                .clk_message     (gated[2][lane / 8]),
                .clk_q           (gated[3][lane / 8]),
                .clk_state       (gated[4][lane / 8]),
                .clk_select      (gated[5][lane / 8]),
                .clk_check       (gated[6][lane / 8]),
                .offset          (lane_offset),
                .first_iteration (first_iteration[lane / 8]),
                .edge_t2         (edge_t2[5 * (lane / 8) +: 5]),
                .old_state       (min_read[16 * lane +: 16]),
                .old_q_sign      (sign_read[lane]),
                .first_t3        (first_t3),
                .posterior       (posterior[8 * lane +: 8]),
                .first_t4        (first_t4[lane / 8]),
                .edge_t4         (edge_t4),
                .edge_u1         (edge_u1[5 * (lane / 8) +: 5]),
                .slot_index      (slot_now[14:10]),
                .slot_product    (slot_now[15]),
                .slot_magnitude1 (slot_now[4:0]),
                .slot_magnitude2 (slot_now[9:5]),
                .first_u2        (first_u2),
                .q_read          (q_read),
                .q_word          (q_words[8 * lane +: 8]),
                .state           (states[16 * lane +: 16]),
                .changed_pass1   (changed_pass1[lane]),
                .new_posterior   (new_posterior[8 * lane +: 8]),
                .parity          (parity[lane]),
                .changed_pass2   (changed_pass2[lane])
            );
        end
    endgenerate

    // row group results
    // The pass 1 flags are gathered per eight lanes in the cycle after the
    // row group's last edge, and the scheduler takes their OR one cycle later.
    wire [7:0] changed_groups;

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_changed
            reg changed_group;

            always @(posedge gated[4][group]) begin
                changed_group <= |changed_pass1[8 * group +: 8];
            end

            assign changed_groups[group] = changed_group;
        end
    endgenerate

    assign pass1_changed = |changed_groups;
    assign pass2_failed = |(parity | changed_pass2);

endmodule
