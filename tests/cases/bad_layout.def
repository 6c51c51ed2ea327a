# Layout that breaks the layout targets: 18% utilization, hold buffers over
# 10% of the cell area, half the cells SLVT and clk on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN packet_buffer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 17550 FS DO 666 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_head_state.u_macro fakeregfile_32x46 + FIXED ( 10000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 17550 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2430 17550 ) FS ;
    - u_inverter INVx1_ASAP7_75t_SL + PLACED ( 2700 17550 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 2862 17550 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - u_fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - u_fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2322 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
