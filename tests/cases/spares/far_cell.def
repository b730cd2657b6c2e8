# =============================================================================
# far_cell.def    The good case with an inverter far from both groups
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 32000 ) ;

ROW ROW_0 asap7sc7p5t 1080 4860 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 5130 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 5400 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 29160 N DO 800 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 4860 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 29160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 4860 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 4860 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1350 5130 ) FS ;
    - spare_g0_0 SDFHx1_ASAP7_75t_R + PLACED ( 5022 4860 ) N ;
    - spare_g0_1 NAND2x1_ASAP7_75t_R + PLACED ( 5022 5130 ) FS ;
    - spare_g0_2 INVx1_ASAP7_75t_R + PLACED ( 5022 5400 ) N ;
    - spare_g0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 6480 4860 ) N ;
    - spare_g1_0 INVx1_ASAP7_75t_R + PLACED ( 40014 4860 ) N ;
    - spare_g1_1 NOR2x1_ASAP7_75t_R + PLACED ( 40014 5130 ) FS ;
    - spare_g1_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 41472 4860 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 10044 5130 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 20034 4860 ) N ;
    - r_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 30024 5400 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 22518 29160 ) N ;
    - u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 35046 4860 ) N ;
END COMPONENTS

PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5184 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5568 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48000 5568 ) N ;
    - enable + NET enable + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48000 5184 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 44280 5130 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 44280 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 44280 5400 ) ;
END SPECIALNETS

NETS 8 ;
    - spare_g0_lo0 ( spare_g0_tie0 L ) ( spare_g0_0 CLK ) ( spare_g0_0 D ) ( spare_g0_0 SE )
      ( spare_g0_0 SI ) ( spare_g0_1 A ) ( spare_g0_1 B ) ( spare_g0_2 A ) + USE SIGNAL
      + ROUTED M2 ( 5200 4995 ) ( 6600 * )
      NEW M2 ( 5200 5265 ) ( 5600 * ) ;
    - spare_g1_lo0 ( spare_g1_tie0 L ) ( spare_g1_0 A ) ( spare_g1_1 A ) ( spare_g1_1 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r_q\[0\] CLK ) + USE CLOCK ;
    - a ( PIN a ) ( u_inv A ) ( u_nand A ) ( u_far A ) + USE SIGNAL ;
    - n1 ( u_inv Y ) ( u_nand B ) + USE SIGNAL
      + ROUTED M2 ( 10200 5265 ) ( 20100 * ) ;
    - n2 ( u_nand Y ) ( r_q\[0\] D ) + USE SIGNAL ;
    - q ( r_q\[0\] QN ) ( PIN q ) + USE SIGNAL ;
    - enable ( u_tie H ) ( PIN enable ) + USE SIGNAL ;
END NETS

END DESIGN
