VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111888 168480 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 864 1620 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 864 1890 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 864 2160 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 864 2430 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 864 2700 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 864 2970 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 864 3240 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 864 3510 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 864 3780 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 864 4050 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 864 4320 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 864 4590 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 864 4860 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 864 5130 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 864 5400 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 864 5670 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 864 5940 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 864 6210 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 864 6480 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 864 6750 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 864 7020 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 864 7290 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 864 7560 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 864 7830 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 864 8100 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 864 8370 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 864 8640 N DO 2040 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 864 8910 FS DO 2040 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 864 9180 N DO 2040 BY 1 STEP 54 0 ;
