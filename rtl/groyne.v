// Groyne-LDPC decoder and margin grader, top level
module groyne (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         det_valid,
    output wire         det_ready,
    input  wire [31:0]  det_llr,
    input  wire [47:0]  det_lba,
    input  wire         det_last,

    output wire         grd_valid,
    input  wire         grd_ready,
    output wire [127:0] grd_data,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    wire core_rst;
    wire apb_rst;

    reg det_ready_reg;
    reg grd_valid_reg;
    reg apb_pready_reg;

    // resets
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst       (apb_rst)
    );

    // core side held idle until the datapath lands
    always @(posedge core_clk) begin
        if (core_rst) begin
            det_ready_reg <= 1'b0;
            grd_valid_reg <= 1'b0;
        end else begin
            det_ready_reg <= 1'b0;
            grd_valid_reg <= 1'b0;
        end
    end

    // APB answers every access with an error until the register file lands
    always @(posedge pclk) begin
        if (apb_rst)
            apb_pready_reg <= 1'b0;
        else
            apb_pready_reg <= apb_psel & apb_penable & ~apb_pready_reg;
    end

    assign det_ready = det_ready_reg;
    assign grd_valid = grd_valid_reg;
    assign grd_data = 128'd0;
    assign apb_prdata = 32'd0;
    assign apb_pready = apb_pready_reg;
    assign apb_pslverr = apb_pready_reg;
    assign scan_out = 16'd0;

endmodule
