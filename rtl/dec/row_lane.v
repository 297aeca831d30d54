// One row of a row group. Pass 1 rebuilds the old message, forms Q and runs
// the two-minimum recurrence. Pass 2 forms the new message and L' and keeps
// the row's parity and sign-change flag. Each register group loads on its own
// clock, gated by the array with the valid bit of its pipeline stage.
module row_lane (
    input  wire       clk_message,
    input  wire       clk_q,
    input  wire       clk_state,
    input  wire       clk_select,
    input  wire       clk_check,

    // pass 1, cycle t+2
    input  wire [4:0] offset,
    input  wire       first_iteration,
    input  wire [4:0] edge_t2,
    input  wire [15:0] old_state,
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
    input  wire       slot_product,
    input  wire [4:0] slot_magnitude1,
    input  wire [4:0] slot_magnitude2,

    // pass 2, cycle u+2
    input  wire       first_u2,
    input  wire [7:0] q_read,

    output wire [7:0] q_word,
    output wire [15:0] state,
    output reg        changed_pass1,
    output wire [7:0] new_posterior,
    output reg        parity,
    output reg        changed_pass2
);

    reg  [5:0] message;
    reg  [7:0] q_word_inverted;
    reg  [4:0] min1;
    reg  [4:0] min2;
    reg  [4:0] index;
    reg        product;
    reg        new_product;
    reg  [4:0] new_operand;

    // old message R' from {P, index, min2, min1}
    wire       old_min_edge = (old_state[14:10] == edge_t2);
    wire [4:0] old_minimum = old_min_edge ? old_state[9:5] : old_state[4:0];
    wire [5:0] old_less = {1'b0, old_minimum} - {1'b0, offset};
    wire [4:0] message_magnitude = (first_iteration | old_less[5]) ? 5'd0 : old_less[4:0];
    wire       message_sign = (old_state[15] ^ old_q_sign) & ~first_iteration;

    always @(posedge clk_message) begin
        message <= {message_sign, message_magnitude};
    end

    // Q = sat7(L - R'), one adder: L + (R' < 0 ? |R'| : ~|R'| + 1)
    wire       subtract = ~message[5];
    wire [7:0] q_sum = {posterior[6], posterior[6:0]} + ({3'd0, message[4:0]} ^ {8{subtract}}) + {7'd0, subtract};
    wire       q_overflow = q_sum[7] ^ q_sum[6];
    wire [6:0] q_value = q_overflow ? {q_sum[7], {6{~q_sum[7]}}} : q_sum[6:0];
    wire       q_flip = q_value[6] ^ posterior[6];

    // Q is held inverted: the kit's only flop has a QN output, which then
    // drives the Q store's pins without an inverter.
    always @(posedge clk_q) begin
        q_word_inverted <= ~{posterior[7], q_value};
        changed_pass1 <= q_flip | (changed_pass1 & ~first_t3);
    end

    assign q_word = ~q_word_inverted;

    // magnitude for the minimum
    wire [6:0] q_held = q_word[6:0];
    wire [6:0] q_absolute = q_held[6] ? -q_held : q_held;
    wire [4:0] magnitude = (q_absolute[6] | q_absolute[5]) ? 5'd31 : q_absolute[4:0];

    // two-minimum recurrence, from 31, 31, 0, 0 at a row group's first edge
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

    // pass 2: the row's sign product and the edge's |R|, chosen a cycle
    // ahead and already inverted where P is set, so that only Q arrives in
    // cycle u+2 and its sign alone finishes the adder's operand
    wire       min_edge = (slot_index == edge_u1);
    wire [4:0] new_magnitude = min_edge ? slot_magnitude2 : slot_magnitude1;

    always @(posedge clk_select) begin
        new_product <= slot_product;
        new_operand <= new_magnitude ^ {5{slot_product}};
    end

    // new message R and L' = sat7(Q + R), one adder as for Q, subtracting
    // |R| when sign(R) = P xor sign(Q) is set
    wire       new_sign = new_product ^ q_read[6];
    wire [7:0] l_sum = {q_read[6], q_read[6:0]} + {{3{new_sign}}, new_operand ^ {5{q_read[6]}}} + {7'd0, new_sign};
    wire       l_overflow = l_sum[7] ^ l_sum[6];
    wire [6:0] l_value = l_overflow ? {l_sum[7], {6{~l_sum[7]}}} : l_sum[6:0];

    assign new_posterior = {q_read[7], l_value};

    // parity and sign change over the row group's edges
    always @(posedge clk_check) begin
        parity <= l_value[6] ^ (parity & ~first_u2);
        changed_pass2 <= (l_value[6] ^ q_read[6]) | (changed_pass2 & ~first_u2);
    end

endmodule
