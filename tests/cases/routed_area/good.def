# Four rows of 100 sites with 211 sites of cells and taps (52.75%), and decaps that must not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mikkeli_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
- flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
- flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 162 540 ) N ;
- inverter_2 INVx1_ASAP7_75t_R + PLACED ( 324 540 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 486 540 ) N ;
- decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
- decap_2 DECAPx10_ASAP7_75t_R + PLACED ( 2916 540 ) N ;
- decap_3 DECAPx10_ASAP7_75t_R + PLACED ( 4104 540 ) N ;
- decap_4 DECAPx10_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- decap_5 DECAPx10_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
- decap_6 DECAPx10_ASAP7_75t_R + PLACED ( 2376 810 ) FS ;
- decap_7 DECAPx10_ASAP7_75t_R + PLACED ( 3564 810 ) FS ;
END COMPONENTS
END DESIGN
