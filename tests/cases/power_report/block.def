VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;

COMPONENTS 13 ;
    - u_dec.u_code.u_ram fakeram_256x64 + FIXED ( 20000 4000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_dec.u_code.addr_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3780 ) N ;
    - u_regs.enable_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 8100 ) N ;
    - u_dec.u_code.u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 8640 3780 ) N ;
    - clock_tap_gate_0_u_dec_u_code_u_gate_u_icg ICGx2_ASAP7_75t_L + PLACED ( 8640 8100 ) N ;
    - clock_tap_0 BUFx4f_ASAP7_75t_L + PLACED ( 12960 3780 ) N ;
    - clkbuf_0_core_clk BUFx4f_ASAP7_75t_L + PLACED ( 12960 8100 ) N ;
    - hold3 HB1xp67_ASAP7_75t_L + PLACED ( 3240 12420 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_L + PLACED ( 3240 16740 ) N ;
    - _120_ NAND2xp5_ASAP7_75t_L + PLACED ( 8640 12420 ) N ;
    - _121_ INVx2_ASAP7_75t_L + PLACED ( 8640 16740 ) N ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L + PLACED ( 12960 16740 ) N ;
END COMPONENTS

PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 13 ;
    - core_clk ( PIN core_clk ) ( clock_tap_0 A ) + USE CLOCK ;
    - clock_tap_0_net ( clock_tap_0 Y ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_core_clk Y ) ( u_dec.u_code.u_gate.u_icg CLK ) ( clock_tap_gate_0_u_dec_u_code_u_gate_u_icg CLK )
      ( u_dec.u_code.u_ram clk ) + USE CLOCK ;
    - gclk_code ( u_dec.u_code.u_gate.u_icg GCLK ) ( u_dec.u_code.addr_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - gclk_copy ( clock_tap_gate_0_u_dec_u_code_u_gate_u_icg GCLK ) ( u_regs.enable_q$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( u_regs.enable_q$_DFF_P_ QN ) ( u_dec.u_code.u_gate.u_icg ENA )
      ( clock_tap_gate_0_u_dec_u_code_u_gate_u_icg ENA ) ( u_dec.u_code.u_ram ce_in ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_dec.u_code.u_gate.u_icg SE ) ( clock_tap_gate_0_u_dec_u_code_u_gate_u_icg SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( rebuffer5 A ) ( u_regs.enable_q$_DFF_P_ D ) + USE SIGNAL ;
    - data_buffered ( rebuffer5 Y ) ( _120_ A ) ( _120_ B ) + USE SIGNAL ;
    - addr_next ( _120_ Y ) ( hold3 A ) + USE SIGNAL ;
    - addr_held ( hold3 Y ) ( u_dec.u_code.addr_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - addr_0 ( u_dec.u_code.addr_q\[0\]$_DFF_P_ QN ) ( u_dec.u_code.u_ram addr_in[0] ) ( _121_ A ) + USE SIGNAL ;
    - data_out ( _121_ Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS

END DESIGN
