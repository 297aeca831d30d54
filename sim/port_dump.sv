// Value-change dump of groyne's ports, bound into the design for the power of a run
`timescale 1ns/1ps

module port_dump (
    input wire         core_clk,
    input wire         core_rst_n,
    input wire         pclk,
    input wire         presetn,
    input wire         det_valid,
    input wire         det_ready,
    input wire [31:0]  det_llr,
    input wire [47:0]  det_lba,
    input wire         det_last,
    input wire         grd_valid,
    input wire         grd_ready,
    input wire [127:0] grd_data,
    input wire [11:0]  apb_paddr,
    input wire         apb_psel,
    input wire         apb_penable,
    input wire         apb_pwrite,
    input wire [31:0]  apb_pwdata,
    input wire [3:0]   apb_pstrb,
    input wire [2:0]   apb_pprot,
    input wire [31:0]  apb_prdata,
    input wire         apb_pready,
    input wire         apb_pslverr,
    input wire         scan_en,
    input wire         scan_mode,
    input wire [15:0]  scan_in,
    input wire [15:0]  scan_out
);

    initial begin : window
        string file;
        real start_ns;
        int cycles;

        if (!$value$plusargs("dump_file=%s", file))
            file = "ports.vcd";
        if (!$value$plusargs("dump_start_ns=%f", start_ns))
            start_ns = 0.0;
        if (!$value$plusargs("dump_cycles=%d", cycles))
            cycles = 0;

        // A window opens at a falling edge, so that each of its cycles holds one rising edge.
        if (start_ns > 0.0) begin
            #(start_ns);
            @(negedge core_clk);
        end

        // Note that Verilator ignores the list and dumps the whole design.
        $dumpfile(file);
        $dumpvars(0, core_clk, core_rst_n, pclk, presetn, det_valid, det_ready, det_llr, det_lba, det_last,
                  grd_valid, grd_ready, grd_data, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata,
                  apb_pstrb, apb_pprot, apb_prdata, apb_pready, apb_pslverr, scan_en, scan_mode, scan_in,
                  scan_out);
        $display("port dump starts at %0.3f ns", $realtime);

        if (cycles > 0) begin
            // The dump is cut at $dumpoff, which would turn every port unknown.
            repeat (cycles) @(negedge core_clk);
            $dumpoff;
            $display("port dump ends at %0.3f ns, %0d cycles of core_clk later", $realtime, cycles);
        end
    end

endmodule

bind groyne port_dump ports (.*);
