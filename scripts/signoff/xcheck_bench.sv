// Control outputs of groyne known (0 or 1) after both resets, in four states
`timescale 1ns/1ps

module xcheck_bench;

    localparam real CORE_HALF_NS = 0.4444;
    localparam real PCLK_HALF_NS = 5.0;
    localparam real RESET_NS = 60.0;
    localparam integer CHECK_PCLK_CYCLES = 40;

    reg core_clk = 1'b0;
    reg pclk = 1'b0;
    reg core_rst_n = 1'b0;
    reg presetn = 1'b0;
    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(PCLK_HALF_NS) pclk = ~pclk;

    reg [11:0] apb_paddr = '0;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire det_ready;
    wire grd_valid;
    wire [127:0] grd_data;
    wire [15:0] scan_out;

    groyne dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .det_valid(1'b0),
        .det_ready(det_ready),
        .det_llr(32'd0),
        .det_lba(48'd0),
        .det_last(1'b0),
        .grd_valid(grd_valid),
        .grd_ready(1'b1),
        .grd_data(grd_data),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_pstrb(4'd0),
        .apb_pprot(3'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // checks on every edge of either clock once the resets are released
    reg checking = 1'b0;
    integer checks = 0;
    integer unknown = 0;

    task automatic look(input string clock_name);
        logic [3:0] outputs;
        outputs = {det_ready, grd_valid, apb_pready, apb_pslverr};
        checks = checks + 1;
        if ($isunknown(outputs)) begin
            if (unknown < 10)
                $display("XCHECK unknown at %t (%s): det_ready=%b grd_valid=%b apb_pready=%b apb_pslverr=%b",
                    $realtime, clock_name, det_ready, grd_valid, apb_pready, apb_pslverr);
            unknown = unknown + 1;
        end
    endtask

    always @(posedge core_clk) if (checking) look("core_clk");
    always @(posedge pclk) if (checking) look("pclk");

    // An APB read of ID while checking, so that PREADY and PSLVERR also
    // move through a transfer.
    integer wait_cycles;
    initial begin
        $timeformat(-12, 0, " ps", 0);
        #(RESET_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        repeat (8) @(posedge pclk);
        #1;
        apb_paddr = 12'h000;
        apb_psel = 1'b1;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        wait_cycles = 0;
        do begin
            @(posedge pclk);
            wait_cycles = wait_cycles + 1;
        end while (apb_pready !== 1'b1 && wait_cycles < 20);
        $display("XCHECK read of ID ends after %0d cycles: pready=%b pslverr=%b prdata=%h",
            wait_cycles, apb_pready, apb_pslverr, apb_prdata);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (CHECK_PCLK_CYCLES - 8) @(posedge pclk);
        #1;
        if (unknown == 0 && checks > 0) begin
            $display("XCHECK PASS %0d checks, none unknown", checks);
        end else begin
            $display("XCHECK FAIL %0d of %0d checks unknown", unknown, checks);
            $fatal(1, "control outputs unknown after reset");
        end
        $finish;
    end

endmodule
