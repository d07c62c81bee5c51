# Packer stand-in at 75% utilization: six flops in a core of four rows of forty sites
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enping_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - r4 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) FS ;
END COMPONENTS
END DESIGN
