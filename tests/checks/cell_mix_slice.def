VERSION 5.8 ;
DESIGN pdcr_slice ;
UNITSDISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx2_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 810 0 ) N ;
    - u_e TAPCELL_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_hist_x.u_macro fakeregfile_64x64 + FIXED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
