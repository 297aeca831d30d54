module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst,
    output wire asserted
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // Scan mode holds the reset inactive so that the chains can shift.
    assign rst = ~stage2 & ~scan_mode;

    // The reset as it stands at the pin, before the synchronizer. It holds the
    // handshake outputs of the ports low from the moment the reset falls,
    // while rst reaches the registers two edges later; it reaches no register.
    assign asserted = ~rst_n_in & ~scan_mode;

endmodule
