VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_at_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 29 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 14500 0 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 15000 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 500 270 ) FS ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 1500 270 ) FS ;
    - inv_4 INVx1_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - inv_5 INVx1_ASAP7_75t_L + PLACED ( 2500 270 ) FS ;
    - inv_6 INVx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - inv_7 INVx1_ASAP7_75t_L + PLACED ( 3500 270 ) FS ;
    - inv_8 INVx1_ASAP7_75t_L + PLACED ( 4000 270 ) FS ;
    - inv_9 INVx1_ASAP7_75t_L + PLACED ( 4500 270 ) FS ;
    - inv_10 INVx1_ASAP7_75t_L + PLACED ( 5000 270 ) FS ;
    - inv_11 INVx1_ASAP7_75t_L + PLACED ( 5500 270 ) FS ;
    - inv_12 INVx1_ASAP7_75t_L + PLACED ( 6000 270 ) FS ;
    - inv_13 INVx1_ASAP7_75t_L + PLACED ( 6500 270 ) FS ;
    - inv_14 INVx1_ASAP7_75t_L + PLACED ( 7000 270 ) FS ;
    - inv_15 INVx1_ASAP7_75t_L + PLACED ( 7500 270 ) FS ;
    - inv_16 INVx1_ASAP7_75t_L + PLACED ( 8000 270 ) FS ;
    - inv_17 INVx1_ASAP7_75t_L + PLACED ( 8500 270 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 500 540 ) N ;
    - buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
    - buf_3 BUFx2_ASAP7_75t_SL + PLACED ( 1500 540 ) N ;
    - buf_4 BUFx2_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
    - buf_5 BUFx2_ASAP7_75t_SL + PLACED ( 2500 540 ) N ;
    - buf_6 BUFx2_ASAP7_75t_SL + PLACED ( 3000 540 ) N ;
END COMPONENTS
END DESIGN
