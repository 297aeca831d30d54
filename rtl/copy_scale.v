// Scaling of one buffered column into the three posterior bank words
module copy_scale (
    input  wire [767:0]  column_llr,
    input  wire [3:0]    scale,
    output wire [1535:0] bank_words
);

    // Bit j of the column goes to bank j mod 3, memory lane j / 3. The
    // product llr x k lies in [-120, 105], so its upper seven bits are
    // floor(llr x k / 2) without saturation.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 192; bit_index = bit_index + 1) begin : g_bit
            localparam BANK = bit_index % 3;
            localparam LANE = bit_index / 3;

            wire signed [3:0] llr;
            wire signed [8:0] product;

            assign llr = column_llr[4 * bit_index + 3:4 * bit_index];
            assign product = llr * $signed({1'b0, scale});
            assign bank_words[512 * BANK + 8 * LANE + 7] = llr[3];
            assign bank_words[512 * BANK + 8 * LANE + 6:512 * BANK + 8 * LANE] = product[7:1];
        end
    endgenerate

endmodule
