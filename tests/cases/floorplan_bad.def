# Placed layout that breaks the floorplan and scan targets, for make check-floorplan-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tegmine_tl1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 24320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1111 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - main ( 2160 2160 ) ( 30000 22410 ) ;
    - checker ( 32000 2160 ) ( 62160 22410 ) ;
END REGIONS
COMPONENTS 5 ;
    - u_main.g_bank\[0\].u_bank.u_check.u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) S ;
    - u_checker.g_bank\[0\].u_bank.u_check.u_macro fakeram7_256x32 + FIXED ( 53800 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_main.u_intake.valid\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 11000 10000 ) N ;
    - u_checker.u_intake.valid\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 31000 10000 ) N ;
    - u_main.u_intake.ready DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -42 -12 ) ( 42 12 )
        + PLACED ( 64320 20000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 64320 21000 ) W ;
END PINS
NETS 4 ;
    - req_valid ( PIN req_valid ) ( u_main.u_intake.valid\[0\] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_main.u_intake.valid\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( u_main.u_intake.valid\[0\] QN ) ( u_checker.u_intake.valid\[0\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_checker.u_intake.valid\[0\] QN ) + USE SIGNAL ;
END NETS
GROUPS 2 ;
    - main u_main.g_bank\[0\].u_bank.u_check.u_macro u_main.u_intake.valid\[0\] u_main.u_intake.ready + REGION main ;
    - checker u_checker.g_bank\[0\].u_bank.u_check.u_macro u_checker.u_intake.valid\[0\] + REGION checker ;
END GROUPS
END DESIGN
