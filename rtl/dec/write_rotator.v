// Write rotator: stage A registers the lanes' new posteriors as they leave
// the L' adders (u+2), and stage B rotates them in six steps (u+3) into the
// posterior write registers. Memory lane m takes array lane (m - k) mod 64.
// The adders fill cycle u+2, so the whole rotation falls in cycle u+3.
module write_rotator (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [511:0] lanes,
    input  wire [383:0] shift,
    output wire [511:0] word
);

    // stage A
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
                part_inverted <= ~lanes[64 * group +: 64];
            end

            assign stage_a[64 * group +: 64] = ~part_inverted;
        end
    endgenerate

    // stage B
    lane_rotate #(.FIRST(0), .LEVELS(6), .INVERSE(1), .COPIES(64)) u_rotate (
        .lanes_in  (stage_a),
        .amounts   (shift),
        .lanes_out (word)
    );

endmodule
