VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ocmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_pix_in.count_reg[0] sg13g2_dfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - u_pix_in.count_reg[1] sg13g2_dfrbpq_1 + PLACED ( 23040 10080 ) N ;
    - u_pix_in.count_reg[2] sg13g2_dfrbpq_1 + PLACED ( 36000 10080 ) N ;
    - u_pix_in.count_reg[3] sg13g2_dfrbpq_1 + PLACED ( 48960 10080 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 61920 10080 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 66240 10080 ) N ;
END COMPONENTS
END DESIGN
