# expect: macro u_banks/g_tile[0]/u_tile/u_rmw_bank0/u_regfile/u_macro is in MX
# a bank macro turned upside down and lifted off the south edge, with a symbol pin on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 433026 70200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 8019 BY 1 STEP 54 0 ;
REGIONS 1 ;
  - tile0 ( 105000 0 ) ( 139720 70200 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 1 ;
  - u_banks.g_tile\[0\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 105000 5000 ) FS ;
END COMPONENTS
PINS 1 ;
  - sym_data[0] + NET sym_data[0] + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER M3 ( -9 0 ) ( 9 36 )
      + PLACED ( 433017 35000 ) N ;
END PINS
NETS 1 ;
  - sym_data[0] ( PIN sym_data[0] ) ;
END NETS
END DESIGN
