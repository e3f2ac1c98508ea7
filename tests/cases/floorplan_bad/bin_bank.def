# ============================================================================
# bin_bank.def
# Bank floorplan that misses every target
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bin_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 2 ;
    - g_table\[0\].u_list.g_ram\[0\].g_read.u_list_ram.u_macro fakeram_256x64 + PLACED ( 90000 9000 ) N ;
    - u_chunk_queue.chunk_valid SDFHx1_ASAP7_75t_R + PLACED ( 40000 27000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100012 59988 ) N ;
    - lane_ref[0] + NET lane_ref[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2012 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 120009 9 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 130012 12 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 199988 30012 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 140012 12 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_chunk_queue.chunk_valid CLK ) ( g_table\[0\].u_list.g_ram\[0\].g_read.u_list_ram.u_macro clk ) + USE SIGNAL ;
    - lane_ref[0] ( PIN lane_ref[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chunk_queue.chunk_valid SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
