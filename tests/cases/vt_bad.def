VERSION 5.8 ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u4 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u5 fakeram7_64x28 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
