# =============================================================================
# mcc_bank.def    Bank floorplan with three planted faults
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93852 123120 ) ;

ROW core_bottom asap7sc7p5t 1080 1080 N DO 1698 BY 1 STEP 54 0 ;
ROW core_top asap7sc7p5t 1080 121770 FS DO 1698 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
- data0 fakeram_256x64 + FIXED ( 7290 80016 ) N ;
- data1 fakeram_256x64 + FIXED ( 30240 80016 ) N ;
- data2 fakeram_256x64 + FIXED ( 50000 40000 ) W ;
- data3 fakeram_256x64 + FIXED ( 76032 80016 ) N ;
- tag0 fakeram7_64x28 + FIXED ( 9396 1104 ) N ;
- tag1 fakeram7_64x28 + FIXED ( 32346 1104 ) N ;
- tag2 fakeram7_64x28 + FIXED ( 55242 1104 ) N ;
- tag3 fakeram7_64x28 + FIXED ( 78138 1104 ) FN ;
END COMPONENTS

PINS 5 ;
- lane_w0_out[0] + NET lane_w0_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 20076 ) N ;
- lane_w0_in[0] + NET lane_w0_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 93732 20076 ) N ;
- lane_w0_out[5] + NET lane_w0_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 40044 ) N ;
- lane_w0_in[5] + NET lane_w0_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 93732 40524 ) N ;
- lane_w1_out[0] + NET lane_w1_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 40044 123000 ) N ;
END PINS

NETS 5 ;
- lane_w0_out[0] ( PIN lane_w0_out[0] ) ;
- lane_w0_in[0] ( PIN lane_w0_in[0] ) ;
- lane_w0_out[5] ( PIN lane_w0_out[5] ) ;
- lane_w0_in[5] ( PIN lane_w0_in[5] ) ;
- lane_w1_out[0] ( PIN lane_w1_out[0] ) ;
END NETS

END DESIGN
