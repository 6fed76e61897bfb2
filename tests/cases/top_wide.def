# Bad input for the channel check: the channel between banks 2 and 3 is 12 um wide.
# Bad input for the hold-cell check at the top: four hold cells beside one spine flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 444000 228000 ) ;
COMPONENTS 13 ;
    - g_bank\[0\].u_bank rru_bank + FIXED ( 4000 3000 ) N ;
    - g_bank\[1\].u_bank rru_bank + FIXED ( 113000 3000 ) N ;
    - g_bank\[2\].u_bank rru_bank + FIXED ( 222000 3000 ) N ;
    - g_bank\[3\].u_bank rru_bank + FIXED ( 335000 3000 ) N ;
    - g_bank\[4\].u_bank rru_bank + FIXED ( 4000 120000 ) S ;
    - g_bank\[5\].u_bank rru_bank + FIXED ( 113000 120000 ) S ;
    - g_bank\[6\].u_bank rru_bank + FIXED ( 222000 120000 ) S ;
    - g_bank\[7\].u_bank rru_bank + FIXED ( 331000 120000 ) S ;
    - spine_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 110000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 58000 110270 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 100000 110270 ) FS ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 200000 110270 ) FS ;
    - hold4 HB1xp67_ASAP7_75t_R + PLACED ( 4000 110270 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - lkup_req_valid + NET lkup_req_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( spine_0 CLK ) ( g_bank\[0\].u_bank clk ) ( g_bank\[4\].u_bank clk ) + USE CLOCK ;
    - spine_q ( spine_0 QN ) ( hold1 A ) + USE SIGNAL ;
    - lookup_0 ( hold1 Y ) ( g_bank\[0\].u_bank lkup_valid ) + USE SIGNAL ;
    - chain_0 ( g_bank\[0\].u_bank chain_out_valid ) ( hold2 A ) + USE SIGNAL ;
    - chain_0_held ( hold2 Y ) ( g_bank\[4\].u_bank chain_in_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold3 A ) + USE SIGNAL ;
    - scan_0 ( hold3 Y ) ( g_bank\[0\].u_bank scan_in[0] ) + USE SIGNAL ;
    - lkup_req_valid ( PIN lkup_req_valid ) ( hold4 A ) + USE SIGNAL ;
    - lookup_port ( hold4 Y ) ( spine_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
