# Bad input for the SLVT check: 4 of the 9 standard cells are SLVT, and taps and fill do not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - buf_1 BUFx2_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
    - aoi_0 AOI21xp5_ASAP7_75t_SL + PLACED ( 5000 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 7000 270 ) FS ;
END COMPONENTS
END DESIGN
