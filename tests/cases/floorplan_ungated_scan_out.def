# expect: scan chain 0 reaches scan_out[0] without a scan_mode gate
# the last flop drives its scan output directly, so the port toggles in func
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 433026 70200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 8019 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
  - u_host.pending$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) FS ;
  - u_host.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 0 ) FS ;
END COMPONENTS
PINS 5 ;
  - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 30000 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 31000 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 32000 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 33000 ) N ;
  - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 34000 ) N ;
END PINS
NETS 6 ;
  - clk_fab ( PIN clk_fab ) ( u_host.pending$_DFF_P_ CLK ) ( u_host.state\[0\]$_DFF_P_ CLK ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_host.pending$_DFF_P_ SI ) ;
  - chain_link ( u_host.pending$_DFF_P_ QN ) ( u_host.state\[0\]$_DFF_P_ SI ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_host.state\[0\]$_DFF_P_ QN ) ;
  - scan_en ( PIN scan_en ) ( u_host.pending$_DFF_P_ SE ) ( u_host.state\[0\]$_DFF_P_ SE ) ;
  - scan_mode ( PIN scan_mode ) ;
END NETS
END DESIGN
