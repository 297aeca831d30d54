// Scaling of buffered LLRs into posterior words {decision, L0}
module copy_scale #(
    parameter LANES = 8
) (
    input  wire [4 * LANES - 1:0] bank_llr,
    input  wire [3:0]             scale,
    output wire [8 * LANES - 1:0] bank_word
);

    // The product llr x k lies in [-120, 105], so its upper seven bits are
    // floor(llr x k / 2) without saturation.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [3:0] llr;
            wire signed [8:0] product;

            assign llr = bank_llr[4 * lane + 3:4 * lane];
            assign product = llr * $signed({1'b0, scale});
            assign bank_word[8 * lane + 7] = llr[3];
            assign bank_word[8 * lane + 6:8 * lane] = product[7:1];
        end
    endgenerate

endmodule
