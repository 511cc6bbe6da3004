VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN photinia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52000 11560 ) ;
ROW row_0 CoreSite 2000 2000 N DO 100 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 2000 5780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - register_0 sg13g2_dfrbpq_1 + PLACED ( 2000 2000 ) N ;
    - register_1 sg13g2_dfrbpq_1 + PLACED ( 14960 2000 ) N ;
    - register_2 sg13g2_dfrbpq_1 + PLACED ( 2000 5780 ) FS ;
    - register_3 sg13g2_dfrbpq_1 + PLACED ( 14960 5780 ) FS ;
    - driver_0 sg13g2_buf_1 + PLACED ( 27920 2000 ) N ;
    - driver_1 sg13g2_buf_1 + PLACED ( 27920 5780 ) FS ;
    - fill_0 sg13g2_fill_8 + PLACED ( 39920 2000 ) N ;
    - fill_1 sg13g2_fill_8 + PLACED ( 43760 2000 ) N ;
    - fill_2 sg13g2_fill_8 + PLACED ( 39920 5780 ) FS ;
    - fill_3 sg13g2_fill_8 + PLACED ( 43760 5780 ) FS ;
END COMPONENTS
END DESIGN
