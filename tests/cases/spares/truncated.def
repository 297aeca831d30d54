VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1851 BY 1 STEP 54 0 ;

COMPONENTS 75 ;
    - u_ram fakeram_256x64 + FIXED ( 41634 4050 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 30024 1080 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 69984 1080 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 98280 1080 ) FS ;
    - FILLER_0 DECAPx10_ASAP7_75t_L + PLACED ( 5400 48600 ) FS ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 7398 48600 ) FS ;
    - FILLER_1 DECAPx10_ASAP7_75t_L + PLACED ( 25920 48600 ) FS ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 27918 48600 ) FS ;
    - FILLER_2 DECAPx10_ASAP7_75t_L + PLACED ( 75600 48600 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 77598 48600 ) FS ;
    - FILLER_3 DECAPx10_ASAP7_75t_L + PLACED ( 90720 48600 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 92718 48600 ) FS ;
    - u_core.left_reg\[0\] SDFHx4_ASAP7_75t_L + PLACED ( 3186 3780 ) FS ;
    - u_core.left_reg\[1\] SDFHx4_ASAP7_75t_L + PLACED ( 3186 17820 ) FS ;
    - u_core.left_reg\[2\] SDFHx4_ASAP7_75t_L + PLACED ( 3186 31860 ) FS ;
    - u_core.left_reg\[3\] SDFHx4_ASAP7_75t_L + PLACED ( 3186 45900 ) FS ;
    - u_core.left_reg\[4\] SDFHx4_ASAP7_75t_L + PLACED ( 17226 3780 ) FS ;
    - u_core.left_reg\[5\] SDFHx4_ASAP7_75t_L + PLACED ( 17226 17820 ) FS ;
    - u_core.left_reg\[6\] SDFHx4_ASAP7_75t_L + PLACED ( 17226 31860 ) FS ;
    - u_core.left_reg\[7\] SDFHx4_ASAP7_75t_L + PLACED ( 17226 45900 ) FS ;
    - u_core.left_reg\[8\] SDFHx4_ASAP7_75t_L + PLACED ( 33210 3780 ) FS ;
    - u_core.left_reg\[9\] SDFHx4_ASAP7_75t_L + PLACED ( 33210 17820 ) FS ;
    - u_core.left_reg\[10\] SDFHx4_ASAP7_75t_L + PLACED ( 33210 31860 ) FS ;
    - u_core.left_reg\[11\] SDFHx4_ASAP7_75t_L + PLACED ( 33210 45900 ) FS ;
    - u_core.right_reg\[12\] SDFHx4_ASAP7_75t_L + PLACED ( 65178 3780 ) FS ;
    - u_core.right_reg\[13\] SDFHx4_ASAP7_75t_L + PLACED ( 65178 17820 ) FS ;
    - u_core.right_reg\[14\] SDFHx4_ASAP7_75t_L + PLACED ( 65178 31860 ) FS ;
    - u_core.right_reg\[15\] SDFHx4_ASAP7_75t_L + PLACED ( 65178 45900 ) FS ;
    - u_core.right_reg\[16\] SDFHx4_ASAP7_75t_L + PLACED ( 81216 3780 ) FS ;
    - u_core.right_reg\[17\] SDFHx4_ASAP7_75t_L + PLACED ( 81216 17820 ) FS ;
    - u_core.right_reg\[18\] SDFHx4_ASAP7_75t_L + PLACED ( 81216 31860 ) FS ;
    - u_core.right_reg\[19\] SDFHx4_ASAP7_75t_L + PLACED ( 81216 45900 ) FS ;
    - u_core.right_reg\[20\] SDFHx4_ASAP7_75t_L + PLACED ( 95202 3780 ) FS ;
    - u_core.right_reg\[21\] SDFHx4_ASAP7_75t_L + PLACED ( 95202 17820 ) FS ;
    - u_core.right_reg\[22\] SDFHx4_ASAP7_75t_L + PLACED ( 95202 31860 ) FS ;
    - u_core.right_reg\[23\] SDFHx4_ASAP7_75t_L + PLACED ( 95202 45900 ) FS ;
    - u_core.gate_0 ICGx8DC_ASAP7_75t_L + PLACED ( 3024 8910 ) N ;
