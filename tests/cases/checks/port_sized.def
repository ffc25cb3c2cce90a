VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 2700 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 48 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 48 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 48 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 48 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 0 1080 N DO 48 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 0 1350 FS DO 48 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 0 1620 N DO 48 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 0 1890 FS DO 48 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 0 2160 N DO 48 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 0 2430 FS DO 48 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- cell0 ICGx8DC_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell1 ICGx8DC_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- cell2 ICGx8DC_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- cell3 ICGx8DC_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- cell4 ICGx8DC_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
- cell5 CKINVDCx20_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
END COMPONENTS

END DESIGN
