VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_gate_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
REGIONS 2 ;
    - main_bank0 ( 0 0 ) ( 60000 100000 ) ;
    - main ( 60000 0 ) ( 100000 100000 ) ;
END REGIONS
COMPONENTS 10 ;
    - ram_bad fakeram_256x128 + FIXED ( 5000 8000 ) N ;
    - ram_gated fakeram7_256x32 + FIXED ( 40000 8000 ) N ;
    - tags fakeregfile_64x64 + FIXED ( 80000 8000 ) N ;
    - buf_ram BUFx4_ASAP7_75t_L + PLACED ( 30000 4320 ) N ;
    - gate_ram ICGx4_ASAP7_75t_L + PLACED ( 36000 4320 ) N ;
    - gate_tag ICGx4_ASAP7_75t_L + PLACED ( 75000 4320 ) N ;
    - gate_flop ICGx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - flop_gated SDFHx1_ASAP7_75t_L + PLACED ( 33000 1080 ) N ;
    - flop_free SDFHx1_ASAP7_75t_L + PLACED ( 65000 1080 ) N ;
    - flop_bank SDFHx1_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( ram_bad clk ) ( buf_ram A ) ( gate_tag CLK ) ( tags rclk ) ( gate_flop CLK ) ( flop_free CLK ) ( flop_bank CLK ) ;
    - ram_clock ( buf_ram Y ) ( gate_ram CLK ) ;
    - ram_gated_clock ( gate_ram GCLK ) ( ram_gated clk ) ;
    - tag_write_clock ( gate_tag GCLK ) ( tags wclk ) ;
    - flop_clock ( gate_flop GCLK ) ( flop_gated CLK ) ;
END NETS
GROUPS 2 ;
    - main_bank0 ram_bad ram_gated buf_ram gate_ram gate_flop flop_gated flop_bank + REGION main_bank0 ;
    - main tags gate_tag flop_free + REGION main ;
END GROUPS
END DESIGN
