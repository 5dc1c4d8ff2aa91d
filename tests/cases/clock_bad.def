VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 120000 ) ;
COMPONENTS 23 ;
    - ram_0 fakeram7_256x32 + PLACED ( 20000 60000 ) N ;
    - flop_near SDFHx1_ASAP7_75t_L + PLACED ( 5000 10260 ) N ;
    - flop_far SDFHx1_ASAP7_75t_L + PLACED ( 215000 10260 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 20000 10260 ) N ;
    - buf_2 BUFx2_ASAP7_75t_L + PLACED ( 30000 10260 ) N ;
    - buf_3 BUFx2_ASAP7_75t_L + PLACED ( 40000 10260 ) N ;
    - buf_4 BUFx2_ASAP7_75t_L + PLACED ( 50000 10260 ) N ;
    - buf_5 BUFx2_ASAP7_75t_L + PLACED ( 60000 10260 ) N ;
    - buf_6 BUFx2_ASAP7_75t_L + PLACED ( 70000 10260 ) N ;
    - buf_7 BUFx2_ASAP7_75t_L + PLACED ( 80000 10260 ) N ;
    - buf_8 BUFx2_ASAP7_75t_L + PLACED ( 90000 10260 ) N ;
    - buf_9 BUFx2_ASAP7_75t_L + PLACED ( 100000 10260 ) N ;
    - buf_10 BUFx2_ASAP7_75t_L + PLACED ( 110000 10260 ) N ;
    - buf_11 BUFx2_ASAP7_75t_L + PLACED ( 120000 10260 ) N ;
    - buf_12 BUFx2_ASAP7_75t_L + PLACED ( 130000 10260 ) N ;
    - buf_13 BUFx2_ASAP7_75t_L + PLACED ( 140000 10260 ) N ;
    - buf_14 BUFx2_ASAP7_75t_L + PLACED ( 150000 10260 ) N ;
    - buf_15 BUFx2_ASAP7_75t_L + PLACED ( 160000 10260 ) N ;
    - buf_16 BUFx2_ASAP7_75t_L + PLACED ( 170000 10260 ) N ;
    - buf_17 BUFx2_ASAP7_75t_L + PLACED ( 180000 10260 ) N ;
    - buf_18 BUFx2_ASAP7_75t_L + PLACED ( 190000 10260 ) N ;
    - buf_19 BUFx2_ASAP7_75t_L + PLACED ( 200000 10260 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( flop_near CLK ) ( ram_0 clk ) ( buf_0 A ) ;
    - chain_1 ( buf_0 Y ) ( buf_1 A ) ;
    - chain_2 ( buf_1 Y ) ( buf_2 A ) ;
    - chain_3 ( buf_2 Y ) ( buf_3 A ) ;
    - chain_4 ( buf_3 Y ) ( buf_4 A ) ;
    - chain_5 ( buf_4 Y ) ( buf_5 A ) ;
    - chain_6 ( buf_5 Y ) ( buf_6 A ) ;
    - chain_7 ( buf_6 Y ) ( buf_7 A ) ;
    - chain_8 ( buf_7 Y ) ( buf_8 A ) ;
    - chain_9 ( buf_8 Y ) ( buf_9 A ) ;
    - chain_10 ( buf_9 Y ) ( buf_10 A ) ;
    - chain_11 ( buf_10 Y ) ( buf_11 A ) ;
    - chain_12 ( buf_11 Y ) ( buf_12 A ) ;
    - chain_13 ( buf_12 Y ) ( buf_13 A ) ;
    - chain_14 ( buf_13 Y ) ( buf_14 A ) ;
    - chain_15 ( buf_14 Y ) ( buf_15 A ) ;
    - chain_16 ( buf_15 Y ) ( buf_16 A ) ;
    - chain_17 ( buf_16 Y ) ( buf_17 A ) ;
    - chain_18 ( buf_17 Y ) ( buf_18 A ) ;
    - chain_19 ( buf_18 Y ) ( buf_19 A ) ;
    - chain_20 ( buf_19 Y ) ( flop_far CLK ) ;
END NETS
END DESIGN
