module sram_2048x39 (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [10:0]  addr,
    input  wire [38:0] wdata,
    output wire [38:0] rdata
);

    // Every clock edge at the macro costs its full access energy, with or
    // without ce, so the macro is clocked only in cycles that use it.
    wire ram_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gated_clk   (ram_clk)
    );

    fakeram7_2048x39 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
