VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_lock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 50004 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- lvt_1 INVx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
- lvt_2 INVx1_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 5400 2430 ) FS ;
- slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 10800 2430 ) FS ;
END COMPONENTS
END DESIGN
