VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184032 129600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3368 BY 1 STEP 54 0 ;
ROW ROW_471_6 asap7sc7p5t 155250 128250 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_banks.g_bank\[0\].u_bank.u_ram fakeram_256x128 + FIXED ( 1080 44496 ) FN ;
    - u_banks.g_bank\[1\].u_bank.u_ram fakeram_256x128 + FIXED ( 29754 44496 ) FN ;
    - u_banks.g_bank\[2\].u_bank.u_ram fakeram_256x128 + FIXED ( 134484 44496 ) FN ;
    - u_banks.g_bank\[3\].u_bank.u_ram fakeram_256x128 + FIXED ( 166212 44496 ) N ;
    - u_process_table.u_table_even.u_ram fakeram_256x64 + FIXED ( 69282 80496 ) FN ;
    - u_process_table.u_table_odd.u_ram fakeram_256x64 + FIXED ( 98010 86496 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92028 42 ) N ;
    - credit + NET credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 125964 129558 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2028 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87276 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ;
    - credit ( PIN credit ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
