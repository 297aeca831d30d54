// Two scan chains of three flops. The middle flop of chain 1 takes its scan
// enable from the functional input d, which the shift holds low, so chain 1
// loads d instead of shifting.
module scan_block (clk,
    d,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire chain0_1;
 wire chain0_1_n;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clk_leaf));
 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_1));
 INVx1_ASAP7_75t_L chain0_inverter (.A(chain0_1),
    .Y(chain0_1_n));
 SDFHx1_ASAP7_75t_SL chain0_flop1 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(chain0_1_n),
    .QN(chain0_2));
 SDFHx2_ASAP7_75t_L chain0_flop2 (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(chain0_2),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .D(d),
    .SE(d),
    .SI(chain1_1),
    .QN(chain1_2));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(chain1_2),
    .QN(scan_out[1]));
endmodule
