// Rotation of 64 lanes of 8 bits by 0 to 7 steps of STRIDE lanes
module lane_rotate #(
    parameter STRIDE = 1,
    parameter INVERSE = 0
) (
    input  wire [511:0] lanes_in,
    input  wire [2:0]   amount,
    output wire [511:0] lanes_out
);

    // Lane i takes lane i + shift, or i - shift for the inverse direction.
    wire [511:0] level [0:3];

    assign level[0] = lanes_in;

    genvar step;
    genvar lane;
    generate
        for (step = 0; step < 3; step = step + 1) begin : g_step
            for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
                localparam integer SHIFT = (STRIDE << step) % 64;
                localparam integer SOURCE = INVERSE ? (lane + 64 - SHIFT) % 64 : (lane + SHIFT) % 64;
                assign level[step + 1][8 * lane +: 8] = amount[step] ? level[step][8 * SOURCE +: 8] : level[step][8 * lane +: 8];
            end
        end
    endgenerate

    assign lanes_out = level[3];

endmodule
