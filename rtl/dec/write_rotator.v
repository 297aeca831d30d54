// Write rotator: the fine inverse rotation follows the lanes' L' adders (stage
// A, registered at u+2) and the coarse one (stage B, u+3) feeds the posterior
// write registers. Memory lane m takes array lane (m - k) mod 64.
module write_rotator (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [511:0] lanes,
    input  wire [2:0]   fine,
    input  wire [2:0]   coarse,
    output wire [511:0] word
);

    // stage A
    wire [511:0] fine_rotated;

    lane_rotate #(.STRIDE(1), .INVERSE(1)) u_fine (
        .lanes_in  (lanes),
        .amount    (fine),
        .lanes_out (fine_rotated)
    );

    wire [511:0] stage_a;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            wire gated_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            // held inverted, so that stage B and the posterior write
            // registers take the flops' QN outputs as they are
            reg [63:0] part_inverted;

            always @(posedge gated_clk) begin
                part_inverted <= ~fine_rotated[64 * group +: 64];
            end

            assign stage_a[64 * group +: 64] = ~part_inverted;
        end
    endgenerate

    // stage B
    lane_rotate #(.STRIDE(8), .INVERSE(1)) u_coarse (
        .lanes_in  (stage_a),
        .amount    (coarse),
        .lanes_out (word)
    );

endmodule
