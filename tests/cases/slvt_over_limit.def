VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - ram_0 fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 1500 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2500 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_L
      + PLACED ( 2000 270 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3500 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - inv_3 INVx1_ASAP7_75t_SL + PLACED ( 4500 0 ) N ;
END COMPONENTS
END DESIGN
