// A stand-in for groyne whose det_ready comes from a flop that no reset
// reaches, so it stays unknown after both resets.
module groyne (apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    core_clk,
    core_rst_n,
    det_last,
    det_ready,
    det_valid,
    grd_ready,
    grd_valid,
    pclk,
    presetn,
    scan_en,
    scan_mode,
    apb_paddr,
    apb_pprot,
    apb_prdata,
    apb_pstrb,
    apb_pwdata,
    det_lba,
    det_llr,
    grd_data,
    scan_in,
    scan_out);
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input core_clk;
 input core_rst_n;
 input det_last;
 output det_ready;
 input det_valid;
 input grd_ready;
 output grd_valid;
 input pclk;
 input presetn;
 input scan_en;
 input scan_mode;
 input [11:0] apb_paddr;
 input [2:0] apb_pprot;
 output [31:0] apb_prdata;
 input [3:0] apb_pstrb;
 input [31:0] apb_pwdata;
 input [47:0] det_lba;
 input [31:0] det_llr;
 output [127:0] grd_data;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire ready_n;
 wire ready_toggle;

 DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(core_clk),
    .D(ready_toggle),
    .QN(ready_n));
 INVx1_ASAP7_75t_L ready_inverter (.A(ready_n),
    .Y(ready_toggle));
 INVx1_ASAP7_75t_SL ready_output (.A(ready_n),
    .Y(det_ready));
 TIELOx1_ASAP7_75t_L grd_valid_tie (.L(grd_valid));
 TIEHIx1_ASAP7_75t_L apb_pready_tie (.H(apb_pready));
 TIELOx1_ASAP7_75t_L apb_pslverr_tie (.L(apb_pslverr));
endmodule
