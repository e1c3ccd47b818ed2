# expect: aspect ratio 8.12 is outside 5.5 to 6.5
# the strip of the first layout, 438.6 x 54 um, with one history macro and too few cells for 62 %
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 438588 54000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 8122 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
  - u_history.g_chunk\[0\].u_regfile.u_macro fakeregfile_128x64 + FIXED ( 200000 0 ) FN ;
END COMPONENTS
END DESIGN
