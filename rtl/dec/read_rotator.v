// Read rotator: bank select and coarse rotation (stage A, registered at t+2),
// then the fine rotation (stage B, t+3) that feeds the lanes' Q adders. Array
// lane i takes memory lane (i + k) mod 64.
module read_rotator (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [511:0] bank0,
    input  wire [511:0] bank1,
    input  wire [511:0] bank2,
    input  wire [1:0]   bank_select,
    input  wire [2:0]   coarse,
    input  wire [2:0]   fine,
    output wire [511:0] lanes
);

    // bank select
    wire [511:0] selected = ({512{bank_select == 2'd0}} & bank0)
                          | ({512{bank_select == 2'd1}} & bank1)
                          | ({512{bank_select == 2'd2}} & bank2);

    // stage A
    wire [511:0] coarse_rotated;

    lane_rotate #(.FIRST(3), .LEVELS(3), .INVERSE(0)) u_coarse (
        .lanes_in  (selected),
        .amounts   ({8{coarse}}),
        .lanes_out (coarse_rotated)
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

            reg [63:0] part;

            always @(posedge gated_clk) begin
                part <= coarse_rotated[64 * group +: 64];
            end

            assign stage_a[64 * group +: 64] = part;
        end
    endgenerate

    // stage B
    lane_rotate #(.FIRST(0), .LEVELS(3), .INVERSE(0)) u_fine (
        .lanes_in  (stage_a),
        .amounts   ({8{fine}}),
        .lanes_out (lanes)
    );

endmodule
