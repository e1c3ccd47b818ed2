# expect: spare cell spare_west_0_nand2_0 drives net eco_net
# start: tests/cases/floorplan_spare_far_register.def
# a spare NAND drives an inverter of the host
# written by tests/make_spare_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 354942 58320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6573 BY 1 STEP 54 0 ;
REGIONS 10 ;
  - west ( 0 0 ) ( 51030 58320 ) + TYPE FENCE ;
  - tile0 ( 51030 0 ) ( 78664 58320 ) + TYPE FENCE ;
  - tile1 ( 78664 0 ) ( 106482 58320 ) + TYPE FENCE ;
  - tile2 ( 106482 0 ) ( 134976 58320 ) + TYPE FENCE ;
  - tile3 ( 134976 0 ) ( 164270 58320 ) + TYPE FENCE ;
  - centre ( 164270 0 ) ( 243300 58320 ) + TYPE FENCE ;
  - tile4 ( 243300 0 ) ( 271112 58320 ) + TYPE FENCE ;
  - tile5 ( 271112 0 ) ( 298820 58320 ) + TYPE FENCE ;
  - tile6 ( 298820 0 ) ( 326856 58320 ) + TYPE FENCE ;
  - tile7 ( 326856 0 ) ( 354942 58320 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 41 ;
  - spare_west_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 24732 540 ) N ;
  - spare_west_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 25866 540 ) N ;
  - spare_west_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 27000 540 ) N ;
  - spare_west_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 28134 540 ) N ;
  - spare_tile0_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 64044 540 ) N ;
  - spare_tile0_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 65178 540 ) N ;
  - spare_tile0_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 66312 540 ) N ;
  - spare_tile0_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 67446 540 ) N ;
  - spare_tile1_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 91746 540 ) N ;
  - spare_tile1_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 92880 540 ) N ;
  - spare_tile1_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 94014 540 ) N ;
  - spare_tile1_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 95148 540 ) N ;
  - spare_tile2_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 119934 540 ) N ;
  - spare_tile2_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 121068 540 ) N ;
  - spare_tile2_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 122202 540 ) N ;
  - spare_tile2_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 123336 540 ) N ;
  - spare_tile3_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 148824 540 ) N ;
  - spare_tile3_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 149958 540 ) N ;
  - spare_tile3_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 151092 540 ) N ;
  - spare_tile3_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 152226 540 ) N ;
  - spare_centre_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 202986 540 ) N ;
  - spare_centre_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 204120 540 ) N ;
  - spare_centre_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 205254 540 ) N ;
  - spare_centre_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 206388 540 ) N ;
  - spare_tile4_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 256392 540 ) N ;
  - spare_tile4_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 257526 540 ) N ;
  - spare_tile4_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 258660 540 ) N ;
  - spare_tile4_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 259794 540 ) N ;
  - spare_tile5_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 284148 540 ) N ;
  - spare_tile5_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 285282 540 ) N ;
  - spare_tile5_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 286416 540 ) N ;
  - spare_tile5_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 287550 540 ) N ;
  - spare_tile6_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 312012 540 ) N ;
  - spare_tile6_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 313146 540 ) N ;
  - spare_tile6_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 314280 540 ) N ;
  - spare_tile6_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 315414 540 ) N ;
  - spare_tile7_0_tie_lo0 TIELOx1_ASAP7_75t_R + FIXED ( 340092 540 ) N ;
  - spare_tile7_0_nand2_0 NAND2xp33_ASAP7_75t_R + FIXED ( 341226 540 ) N ;
  - spare_tile7_0_icg0 ICGx1_ASAP7_75t_R + FIXED ( 342360 540 ) N ;
  - spare_tile7_0_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 343494 540 ) N ;
  - u_host.eco_inverter INVx1_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
END COMPONENTS
NETS 21 ;
  - spare_west_0_lo0 ( spare_west_0_tie_lo0 L ) ( spare_west_0_nand2_0 A ) ( spare_west_0_nand2_0 B ) ( spare_west_0_icg0 CLK ) ( spare_west_0_icg0 ENA ) ( spare_west_0_icg0 SE ) ( spare_west_0_dff0 D ) ;
  - spare_west_0_clock ( spare_west_0_icg0 GCLK ) ( spare_west_0_dff0 CLK ) ;
  - spare_tile0_0_lo0 ( spare_tile0_0_tie_lo0 L ) ( spare_tile0_0_nand2_0 A ) ( spare_tile0_0_nand2_0 B ) ( spare_tile0_0_icg0 CLK ) ( spare_tile0_0_icg0 ENA ) ( spare_tile0_0_icg0 SE ) ( spare_tile0_0_dff0 D ) ;
  - spare_tile0_0_clock ( spare_tile0_0_icg0 GCLK ) ( spare_tile0_0_dff0 CLK ) ;
  - spare_tile1_0_lo0 ( spare_tile1_0_tie_lo0 L ) ( spare_tile1_0_nand2_0 A ) ( spare_tile1_0_nand2_0 B ) ( spare_tile1_0_icg0 CLK ) ( spare_tile1_0_icg0 ENA ) ( spare_tile1_0_icg0 SE ) ( spare_tile1_0_dff0 D ) ;
  - spare_tile1_0_clock ( spare_tile1_0_icg0 GCLK ) ( spare_tile1_0_dff0 CLK ) ;
  - spare_tile2_0_lo0 ( spare_tile2_0_tie_lo0 L ) ( spare_tile2_0_nand2_0 A ) ( spare_tile2_0_nand2_0 B ) ( spare_tile2_0_icg0 CLK ) ( spare_tile2_0_icg0 ENA ) ( spare_tile2_0_icg0 SE ) ( spare_tile2_0_dff0 D ) ;
  - spare_tile2_0_clock ( spare_tile2_0_icg0 GCLK ) ( spare_tile2_0_dff0 CLK ) ;
  - spare_tile3_0_lo0 ( spare_tile3_0_tie_lo0 L ) ( spare_tile3_0_nand2_0 A ) ( spare_tile3_0_nand2_0 B ) ( spare_tile3_0_icg0 CLK ) ( spare_tile3_0_icg0 ENA ) ( spare_tile3_0_icg0 SE ) ( spare_tile3_0_dff0 D ) ;
  - spare_tile3_0_clock ( spare_tile3_0_icg0 GCLK ) ( spare_tile3_0_dff0 CLK ) ;
  - spare_centre_0_lo0 ( spare_centre_0_tie_lo0 L ) ( spare_centre_0_nand2_0 A ) ( spare_centre_0_nand2_0 B ) ( spare_centre_0_icg0 CLK ) ( spare_centre_0_icg0 ENA ) ( spare_centre_0_icg0 SE ) ( spare_centre_0_dff0 D ) ;
  - spare_centre_0_clock ( spare_centre_0_icg0 GCLK ) ( spare_centre_0_dff0 CLK ) ;
  - spare_tile4_0_lo0 ( spare_tile4_0_tie_lo0 L ) ( spare_tile4_0_nand2_0 A ) ( spare_tile4_0_nand2_0 B ) ( spare_tile4_0_icg0 CLK ) ( spare_tile4_0_icg0 ENA ) ( spare_tile4_0_icg0 SE ) ( spare_tile4_0_dff0 D ) ;
  - spare_tile4_0_clock ( spare_tile4_0_icg0 GCLK ) ( spare_tile4_0_dff0 CLK ) ;
  - spare_tile5_0_lo0 ( spare_tile5_0_tie_lo0 L ) ( spare_tile5_0_nand2_0 A ) ( spare_tile5_0_nand2_0 B ) ( spare_tile5_0_icg0 CLK ) ( spare_tile5_0_icg0 ENA ) ( spare_tile5_0_icg0 SE ) ( spare_tile5_0_dff0 D ) ;
  - spare_tile5_0_clock ( spare_tile5_0_icg0 GCLK ) ( spare_tile5_0_dff0 CLK ) ;
  - spare_tile6_0_lo0 ( spare_tile6_0_tie_lo0 L ) ( spare_tile6_0_nand2_0 A ) ( spare_tile6_0_nand2_0 B ) ( spare_tile6_0_icg0 CLK ) ( spare_tile6_0_icg0 ENA ) ( spare_tile6_0_icg0 SE ) ( spare_tile6_0_dff0 D ) ;
  - spare_tile6_0_clock ( spare_tile6_0_icg0 GCLK ) ( spare_tile6_0_dff0 CLK ) ;
  - spare_tile7_0_lo0 ( spare_tile7_0_tie_lo0 L ) ( spare_tile7_0_nand2_0 A ) ( spare_tile7_0_nand2_0 B ) ( spare_tile7_0_icg0 CLK ) ( spare_tile7_0_icg0 ENA ) ( spare_tile7_0_icg0 SE ) ( spare_tile7_0_dff0 D ) ;
  - spare_tile7_0_clock ( spare_tile7_0_icg0 GCLK ) ( spare_tile7_0_dff0 CLK ) ;
  - eco_net ( spare_west_0_nand2_0 Y ) ( u_host.eco_inverter A ) ;
END NETS
END DESIGN
