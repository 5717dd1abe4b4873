VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 3780 ) ;

ROW core_row_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;

# Two flip-flops and two delay cells named as repair_timing -hold names its
# buffers: 25% of the standard-cell area is hold buffers.
COMPONENTS 4 ;
- data_reg sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
- capture_reg sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 25920 0 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 30240 0 ) N ;
END COMPONENTS

END DESIGN
