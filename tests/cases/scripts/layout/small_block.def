VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 18900 8640 ) N ;
    - clock_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2484 1620 ) N ;
    - clock_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - clock_buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 5292 1620 ) N ;
    - clock_buffer_4 BUFx2_ASAP7_75t_SL + PLACED ( 6696 1080 ) N ;
    - clock_buffer_5 BUFx2_ASAP7_75t_SL + PLACED ( 8100 1620 ) N ;
    - clock_buffer_6 BUFx2_ASAP7_75t_SL + PLACED ( 9504 1080 ) N ;
    - clock_buffer_7 BUFx2_ASAP7_75t_SL + PLACED ( 10908 1620 ) N ;
    - clock_buffer_8 BUFx2_ASAP7_75t_SL + PLACED ( 12312 1080 ) N ;
    - clock_buffer_9 BUFx2_ASAP7_75t_SL + PLACED ( 13716 1620 ) N ;
    - clock_buffer_10 BUFx2_ASAP7_75t_SL + PLACED ( 15120 1080 ) N ;
    - clock_buffer_11 BUFx2_ASAP7_75t_SL + PLACED ( 16524 1620 ) N ;
    - clock_buffer_12 BUFx2_ASAP7_75t_SL + PLACED ( 17928 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 1215 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 5400 ) N ;
    - q_a + NET q_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 21552 1215 ) N ;
    - q_b + NET q_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 21552 8775 ) N ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( clock_buffer_1 A ) ;
    - clock_1 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) ;
    - clock_2 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) ;
    - clock_3 ( clock_buffer_3 Y ) ( clock_buffer_4 A ) ;
    - clock_4 ( clock_buffer_4 Y ) ( clock_buffer_5 A ) ;
    - clock_5 ( clock_buffer_5 Y ) ( clock_buffer_6 A ) ;
    - clock_6 ( clock_buffer_6 Y ) ( clock_buffer_7 A ) ;
    - clock_7 ( clock_buffer_7 Y ) ( clock_buffer_8 A ) ;
    - clock_8 ( clock_buffer_8 Y ) ( clock_buffer_9 A ) ;
    - clock_9 ( clock_buffer_9 Y ) ( clock_buffer_10 A ) ;
    - clock_10 ( clock_buffer_10 Y ) ( clock_buffer_11 A ) ;
    - clock_11 ( clock_buffer_11 Y ) ( clock_buffer_12 A ) ;
    - clock_12 ( clock_buffer_12 Y ) ( flop_b CLK ) ;
    - d_in ( PIN d_in ) ( flop_a D ) ( flop_b D ) ;
    - q_a ( PIN q_a ) ( flop_a QN ) ;
    - q_b ( PIN q_b ) ( flop_b QN ) ;
END NETS
END DESIGN
