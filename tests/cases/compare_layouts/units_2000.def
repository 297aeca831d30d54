VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 60000 43200 ) ;
ROW CORE_ROW_5 asap7sc7p5t 2160 4860 N DO 512 BY 1 STEP 108 0 ;
ROW CORE_ROW_4 asap7sc7p5t 2160 4320 FS DO 512 BY 1 STEP 108 0 ;
ROW CORE_ROW_3 asap7sc7p5t 2160 3780 N DO 512 BY 1 STEP 108 0 ;
ROW CORE_ROW_2 asap7sc7p5t 2160 3240 FS DO 512 BY 1 STEP 108 0 ;
ROW CORE_ROW_1 asap7sc7p5t 2160 2700 N DO 512 BY 1 STEP 108 0 ;
ROW CORE_ROW_0 asap7sc7p5t 2160 2160 FS DO 512 BY 1 STEP 108 0 ;
COMPONENTS 6 ;
    - u_ram1 fakeram_256x64 + FIXED ( 32400 17280 ) N ;
    - u_ram0 fakeram_256x64 + FIXED ( 4320 17280 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2700 ) N ;
    - data_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 2700 ) N ;
    - out_inv INVx1_ASAP7_75t_L + PLACED ( 17280 3240 ) FS ;
END COMPONENTS
PINS 7 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -24 ) ( 96 24 )
        + PLACED ( 96 9912 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 96 24 ) ( -96 -24 )
        + PLACED ( 59904 9912 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -96 ) ( 24 96 )
        + PLACED ( 15864 43104 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -96 ) ( 24 96 )
        + PLACED ( 12024 43104 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -24 ) ( 96 24 )
        + PLACED ( 96 6072 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -20800 -18000 ) ( -17600 18000 )
        + LAYER M9 ( -1600 -18000 ) ( 1600 18000 )
        + FIXED ( 54000 21600 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1600 -18000 ) ( 1600 18000 )
        + LAYER M9 ( -20800 -18000 ) ( -17600 18000 )
        + FIXED ( 48000 21600 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
