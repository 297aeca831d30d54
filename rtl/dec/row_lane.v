// One row of a row group. Pass 1 rebuilds the old message, forms Q and runs
// the two-minimum recurrence; pass 2 forms the new message and L' and keeps the
// row's parity and sign-change flag. Each register group loads on its own
// clock, gated by the array with the valid bit of its pipeline stage.
module row_lane (
    input  wire       clk_message,
    input  wire       clk_q,
    input  wire       clk_state,
    input  wire       clk_select,
    input  wire       clk_check,

    // pass 1, cycle t+2
    input  wire       first_iteration,
    input  wire [4:0] edge_t2,
    input  wire       old_product,
    input  wire [4:0] old_index,
    input  wire [4:0] old_magnitude1,
    input  wire [4:0] old_magnitude2,
    input  wire       old_q_sign,

    // pass 1, cycle t+3
    input  wire       first_t3,
    input  wire [7:0] posterior,

    // pass 1, cycle t+4
    input  wire       first_t4,
    input  wire [4:0] edge_t4,

    // pass 2, cycle u+1
    input  wire [4:0] edge_u1,
    input  wire [4:0] slot_index,

    // pass 2, cycle u+2
    input  wire       first_u2,
    input  wire [7:0] q_read,
    input  wire       slot_product,
    input  wire [4:0] slot_magnitude1,
    input  wire [4:0] slot_magnitude2,

    output reg  [7:0] q_word,
    output wire [15:0] state,
    output reg        changed_pass1,
    output wire [7:0] new_posterior,
    output reg        parity,
    output reg        changed_pass2
);

    reg  [5:0] message_negated;
    reg  [4:0] min1;
    reg  [4:0] min2;
    reg  [4:0] index;
    reg        product;
    reg        min_edge;

    // old message R', kept as -R'
    wire       old_min_edge = (old_index == edge_t2);
    wire [4:0] old_magnitude = old_min_edge ? old_magnitude2 : old_magnitude1;
    wire [4:0] message_magnitude = first_iteration ? 5'd0 : old_magnitude;
    wire       message_sign = (old_product ^ old_q_sign) & ~first_iteration;
    wire [5:0] magnitude_wide = {1'b0, message_magnitude};
    wire [5:0] negated = message_sign ? magnitude_wide : -magnitude_wide;

    always @(posedge clk_message) begin
        message_negated <= negated;
    end

    // Q = sat7(L - R')
    wire [7:0] q_sum = {posterior[6], posterior[6:0]} + {{2{message_negated[5]}}, message_negated};
    wire       q_overflow = q_sum[7] ^ q_sum[6];
    wire [6:0] q_value = q_overflow ? {q_sum[7], {6{~q_sum[7]}}} : q_sum[6:0];
    wire       q_flip = q_value[6] ^ posterior[6];

    always @(posedge clk_q) begin
        q_word <= {posterior[7], q_value};
        changed_pass1 <= q_flip | (changed_pass1 & ~first_t3);
    end

    // magnitude for the minimum
    wire [6:0] q_held = q_word[6:0];
    wire [6:0] q_absolute = q_held[6] ? -q_held : q_held;
    wire [4:0] magnitude = (q_absolute[6] | q_absolute[5]) ? 5'd31 : q_absolute[4:0];

    // two-minimum recurrence; a row group's first edge starts from 31, 31, 0, 0
    wire [4:0] min1_now = min1 | {5{first_t4}};
    wire [4:0] min2_now = min2 | {5{first_t4}};
    wire [4:0] index_now = index & {5{~first_t4}};
    wire       product_now = product & ~first_t4;
    wire       below1 = magnitude < min1_now;
    wire       below2 = magnitude < min2_now;

    always @(posedge clk_state) begin
        min1 <= below1 ? magnitude : min1_now;
        min2 <= below1 ? min1_now : (below2 ? magnitude : min2_now);
        index <= below1 ? edge_t4 : index_now;
        product <= product_now ^ q_held[6];
    end

    assign state = {product, index, min2, min1};

    // pass 2: is this edge the row's minimum edge
    always @(posedge clk_select) begin
        min_edge <= (slot_index == edge_u1);
    end

    // new message R and L' = sat7(Q + R)
    wire [4:0] new_magnitude = min_edge ? slot_magnitude2 : slot_magnitude1;
    wire       new_sign = slot_product ^ q_read[6];
    wire [7:0] new_wide = {3'd0, new_magnitude};
    wire [7:0] new_message = new_sign ? -new_wide : new_wide;
    wire [7:0] l_sum = {q_read[6], q_read[6:0]} + new_message;
    wire       l_overflow = l_sum[7] ^ l_sum[6];
    wire [6:0] l_value = l_overflow ? {l_sum[7], {6{~l_sum[7]}}} : l_sum[6:0];

    assign new_posterior = {q_read[7], l_value};

    // parity and sign change over the row group's edges
    always @(posedge clk_check) begin
        parity <= l_value[6] ^ (parity & ~first_u2);
        changed_pass2 <= (l_value[6] ^ q_read[6]) | (changed_pass2 & ~first_u2);
    end

endmodule
