# Bad input for the hold-cell check: one hold group of each population, 17% of the cell area.
# The flop u_slots.hold[0] has the prefix but is no hold cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rru_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 90000 ) ;
COMPONENTS 13 ;
    - ram fakeram_256x128 + FIXED ( 0 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 26000 0 ) N ;
    - u_slots.hold\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 18000 270 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 21000 270 ) FS ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 23000 270 ) FS ;
    - hold4 HB2xp67_ASAP7_75t_R + PLACED ( 24000 270 ) FS ;
    - hold5 HB1xp67_ASAP7_75t_R + PLACED ( 26000 270 ) FS ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 30000 270 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL ;
    - lkup_valid + NET lkup_valid + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - init_done + NET init_done + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( ram clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( u_slots.hold\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - q0 ( flop_0 QN ) ( hold1 A ) ( hold2 A ) ( nand_0 A ) + USE SIGNAL ;
    - ce ( hold1 Y ) ( ram ce_in ) + USE SIGNAL ;
    - si1 ( hold2 Y ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_in_valid ( PIN chain_in_valid ) ( hold3 A ) + USE SIGNAL ;
    - chain_delay ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - d2 ( hold4 Y ) ( flop_2 D ) + USE SIGNAL ;
    - lkup_valid ( PIN lkup_valid ) ( hold5 A ) + USE SIGNAL ;
    - d3 ( hold5 Y ) ( flop_3 D ) + USE SIGNAL ;
    - q1 ( flop_1 QN ) ( hold6 A ) ( flop_2 SI ) + USE SIGNAL ;
    - b1 ( hold6 Y ) ( nand_0 B ) + USE SIGNAL ;
    - n0 ( nand_0 Y ) ( u_slots.hold\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - q2 ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - q3 ( flop_3 QN ) ( u_slots.hold\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - init_done ( u_slots.hold\[0\]$_DFFE_PP_ QN ) ( PIN init_done ) + USE SIGNAL ;
END NETS
END DESIGN
