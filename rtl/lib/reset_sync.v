module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // Scan mode holds the reset inactive so that the chains can shift.
    assign rst = ~stage2 & ~scan_mode;

endmodule
