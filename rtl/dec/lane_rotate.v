// Rotation of 64 lanes of 8 bits, by some of the six power-of-two steps
module lane_rotate #(
    parameter FIRST = 0,
    parameter LEVELS = 3,
    parameter INVERSE = 0,
    parameter COPIES = 8
) (
    input  wire [511:0]                 lanes_in,
    input  wire [COPIES * LEVELS - 1:0] amounts,
    output wire [511:0]                 lanes_out
);

    // Level j moves lanes by 2^(FIRST + j). Lane i takes lane i + shift, or
    // i - shift for the inverse direction. Each group of 64 / COPIES output
    // lanes has its own copy of the amount, at amounts[LEVELS * copy +: LEVELS].
    wire [511:0] level [0:LEVELS];

    assign level[0] = lanes_in;

    genvar step;
    genvar lane;
    generate
        for (step = 0; step < LEVELS; step = step + 1) begin : g_step
            for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
                localparam integer SHIFT = 1 << (FIRST + step);
                localparam integer SOURCE = INVERSE ? (lane + 64 - SHIFT) % 64 : (lane + SHIFT) % 64;
                wire select = amounts[LEVELS * (lane * COPIES / 64) + step];
                assign level[step + 1][8 * lane +: 8] = select ? level[step][8 * SOURCE +: 8] : level[step][8 * lane +: 8];
            end
        end
    endgenerate

    assign lanes_out = level[LEVELS];

endmodule
