VERSION 5.8 ;
DESIGN pdcr_top ;
UNITSDISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_slice0 pdcr_slice + FIXED ( 50000 0 ) N ;
    - u_slice1 pdcr_slice + FIXED ( 50000 80000 ) N ;
    - u_slice2 pdcr_slice + FIXED ( 50000 160000 ) N ;
    - u_io.samp_valid_q INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_io.sym_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
END COMPONENTS
END DESIGN
