VERSION 5.8 ;
DESIGN dmfb ;
COMPONENTS 5 ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
