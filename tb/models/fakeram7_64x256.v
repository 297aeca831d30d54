// Behavioural model of the fakeram7_64x256 macro, for simulation only
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]  addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:63];

    // A read returns the old word, also in a write cycle. Without ce_in the
    // output is undefined, as on the macro.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
