VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - rebuffer0 BUFx4_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - g0 AND2x4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - g1 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) FS ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - d0 ( g0 Y ) ( r0 D ) + USE SIGNAL
      + ROUTED M2 ( 2100 1200 ) ( 4100 * ) ;
    - d1 ( g1 Y ) ( r1 D ) + USE SIGNAL
      + ROUTED M2 ( 3100 1200 ) ( 8100 * ) ;
END NETS
END DESIGN
