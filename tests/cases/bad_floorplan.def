# Floorplan that breaks the targets: square die, a turned data macro, an upside-down
# state macro, pins on the wrong edges, no supply grid and one broken scan chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN packet_buffer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3400 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_store.g_column\[0\].u_column.g_bank\[0\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) W ;
    - u_head_state.u_macro fakeregfile_32x46 + FIXED ( 150000 150000 ) S ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 100012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 150012 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 160012 ) E ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( scan_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
