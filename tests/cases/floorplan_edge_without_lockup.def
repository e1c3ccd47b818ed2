# expect: scan chain 0 passes from rising to falling edge at u_sym_tap/stamp_gray_fall[0]$_DFF_N_ without a lockup latch
# a rising-edge flop feeds a falling-edge flop directly, and the chain then ends on a rising-edge flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 433026 70200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 8019 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
  - u_sym_tap.stamp_gray\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 250000 0 ) FS ;
  - u_sym_tap.stamp_gray_fall\[0\]$_DFF_N_ SDFLx1_ASAP7_75t_R + PLACED ( 252000 0 ) FS ;
  - u_sym_tap.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 254000 0 ) FS ;
END COMPONENTS
PINS 4 ;
  - clk_sym + NET clk_sym + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 260000 70152 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 31000 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 32000 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 33000 ) N ;
END PINS
NETS 6 ;
  - clk_sym ( PIN clk_sym ) ( u_sym_tap.stamp_gray\[0\]$_DFF_P_ CLK ) ( u_sym_tap.stamp_gray_fall\[0\]$_DFF_N_ CLK ) ( u_sym_tap.count\[0\]$_DFF_P_ CLK ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_sym_tap.stamp_gray\[0\]$_DFF_P_ SI ) ;
  - rise_to_fall ( u_sym_tap.stamp_gray\[0\]$_DFF_P_ QN ) ( u_sym_tap.stamp_gray_fall\[0\]$_DFF_N_ SI ) ;
  - fall_to_rise ( u_sym_tap.stamp_gray_fall\[0\]$_DFF_N_ QN ) ( u_sym_tap.count\[0\]$_DFF_P_ SI ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_sym_tap.count\[0\]$_DFF_P_ QN ) ;
  - scan_en ( PIN scan_en ) ( u_sym_tap.stamp_gray\[0\]$_DFF_P_ SE ) ( u_sym_tap.stamp_gray_fall\[0\]$_DFF_N_ SE ) ( u_sym_tap.count\[0\]$_DFF_P_ SE ) ;
END NETS
END DESIGN
