VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 512 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 512 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 512 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 512 BY 1 STEP 54 0 ;
TRACKS X 9 DO 833 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M1 ;
COMPONENTS 8 ;
    - u_ram0 fakeram_256x64 + FIXED ( 2160 8640 ) N ;
    - u_ram1 fakeram_256x64 + FIXED ( 16200 8640 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - data_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - clk_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - out_inv INVx1_ASAP7_75t_L + PLACED ( 8640 1620 ) FS ;
    - in_nand NAND2xp5_ASAP7_75t_L + PLACED ( 6480 1890 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -9000 ) ( 800 9000 )
        + LAYER M9 ( -10400 -9000 ) ( -8800 9000 )
        + FIXED ( 24000 10800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -9000 ) ( 800 9000 )
        + LAYER M9 ( -10400 -9000 ) ( -8800 9000 )
        + FIXED ( 27000 10800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 3036 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 6012 21552 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 7932 21552 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 29952 4956 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 4956 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 28728 1350 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 28728 1080 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clk_buf A ) + USE SIGNAL ;
    - clk_b ( clk_buf Y ) ( data_q_reg CLK ) + USE SIGNAL ;
    - data_in[0] ( PIN data_in[0] ) ( in_nand A ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( in_nand B ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( out_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
