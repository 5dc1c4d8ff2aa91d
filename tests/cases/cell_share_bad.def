VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - gate_2 INVx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - gate_3 INVx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - hold1 BUFx4_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
END COMPONENTS
END DESIGN
