// Read rotator: bank select and the steps of 4 to 32 lanes (stage A,
// registered at t+2), then the steps of 1 and 2 lanes (stage B, t+3) that
// feed the lanes' Q adders. Array lane i takes memory lane (i + k) mod 64.
// Every group of eight lanes has its own copy of the controls.
module read_rotator (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [511:0] bank0,
    input  wire [511:0] bank1,
    input  wire [511:0] bank2,
    input  wire [23:0]  bank_select,
    input  wire [31:0]  shift_a,
    input  wire [15:0]  shift_b,
    output wire [511:0] lanes
);

    // bank select, one-hot per group of eight memory lanes
    wire [511:0] selected;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_select
            wire [2:0] one_hot = bank_select[3 * group +: 3];

            assign selected[64 * group +: 64] = ({64{one_hot[0]}} & bank0[64 * group +: 64])
                                              | ({64{one_hot[1]}} & bank1[64 * group +: 64])
                                              | ({64{one_hot[2]}} & bank2[64 * group +: 64]);
        end
    endgenerate

    // stage A
    wire [511:0] stepped;

    lane_rotate #(.FIRST(2), .LEVELS(4), .INVERSE(0)) u_step_a (
        .lanes_in  (selected),
        .amounts   (shift_a),
        .lanes_out (stepped)
    );

    wire [511:0] stage_a;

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
                part <= stepped[64 * group +: 64];
            end

            assign stage_a[64 * group +: 64] = part;
        end
    endgenerate

    // stage B
    lane_rotate #(.FIRST(0), .LEVELS(2), .INVERSE(0)) u_step_b (
        .lanes_in  (stage_a),
        .amounts   (shift_b),
        .lanes_out (lanes)
    );

endmodule
