# Floorplan with rows and a cell in the pin band of a link macro: one row
# ends 1.1 um before its west pin edge, outside the halo, and a second row
# and a cell stand 5 um past the south end of that edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN packet_buffer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 60000 110000 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 60000 95000 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_store.u_link_memory.g_macro\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 100000 100000 ) N ;
    - filler_cell TAPCELL_ASAP7_75t_R + PLACED ( 95000 95000 ) N ;
END COMPONENTS
END DESIGN
