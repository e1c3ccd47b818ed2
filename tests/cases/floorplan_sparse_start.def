# expect: starting utilization 28.0 % is not within 1 % of 62 %
# a 6:1 strip of 21,600 um2 that holds every macro and no cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360018 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 6667 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
  - u_banks.g_tile\[0\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 50000 0 ) N ;
  - u_banks.g_tile\[0\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 60000 0 ) N ;
  - u_banks.g_tile\[1\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 80000 0 ) N ;
  - u_banks.g_tile\[1\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 90000 0 ) N ;
  - u_banks.g_tile\[2\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 110000 0 ) N ;
  - u_banks.g_tile\[2\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 120000 0 ) N ;
  - u_banks.g_tile\[3\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 140000 0 ) N ;
  - u_banks.g_tile\[3\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 150000 0 ) N ;
  - u_banks.g_tile\[4\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 170000 0 ) N ;
  - u_banks.g_tile\[4\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 180000 0 ) N ;
  - u_banks.g_tile\[5\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 200000 0 ) N ;
  - u_banks.g_tile\[5\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 210000 0 ) N ;
  - u_banks.g_tile\[6\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 230000 0 ) N ;
  - u_banks.g_tile\[6\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 240000 0 ) N ;
  - u_banks.g_tile\[7\].u_tile.u_rmw_bank0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 260000 0 ) N ;
  - u_banks.g_tile\[7\].u_tile.u_rmw_bank1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 270000 0 ) N ;
  - u_history.g_chunk\[0\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 300000 0 ) N ;
  - u_history.g_chunk\[1\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 310000 0 ) N ;
  - u_history.g_chunk\[2\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 320000 0 ) N ;
  - u_solver.u_store.u_macro fakeram_256x64 + FIXED ( 10000 18000 ) N ;
END COMPONENTS
END DESIGN
