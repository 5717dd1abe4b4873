VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2880000 1251180 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 5916 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 20160 933660 N DO 5916 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 20160 937440 FS DO 5916 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_group0 cwbf_group + FIXED ( 30240 37800 ) N ;
    - u_group1 cwbf_group + FIXED ( 742560 37800 ) N ;
    - u_group2 cwbf_group + FIXED ( 1454880 37800 ) FN ;
    - u_group3 cwbf_group + FIXED ( 2177440 37800 ) N ;
    - u_clkgen.u_group0_gate.u_gate sg13g2_slgcp_1 + FIXED ( 1200000 933660 ) N ;
    - u_clkgen.u_group0_d2_gate.u_gate sg13g2_slgcp_1 + FIXED ( 597840 933660 ) N ;
    - _100_ sg13g2_buf_4 + PLACED ( 725000 500000 ) N ;
    - _101_ sg13g2_buf_4 + PLACED ( 900000 937440 ) FS ;
    - _102_ sg13g2_buf_4 + PLACED ( 1000000 22680 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1441440 1251180 ) S ;
    - mod_bit[0] + NET mod_bit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 516480 0 ) N ;
    - mod_bit[16] + NET mod_bit[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1228800 1251180 ) S ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 2000000 1251180 ) S ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -500 ) ( 100 500 )
        + PLACED ( 900000 1251180 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 20000 600000 ) ( 2860000 600000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 400000 933000 ) ( 400000 1240000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 20000 608000 ) ( 2860000 608000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_clkgen.u_group0_gate.u_gate CLK ) ( u_clkgen.u_group0_d2_gate.u_gate CLK ) + USE SIGNAL ;
    - group_clk ( u_clkgen.u_group0_gate.u_gate GCLK ) ( u_group0 clk ) + USE SIGNAL ;
    - group_clk_d2 ( u_clkgen.u_group0_d2_gate.u_gate GCLK ) ( u_group0 clk_d2 ) + USE SIGNAL ;
    - mod_bit[0] ( PIN mod_bit[0] ) ( u_group0 mod_bit[0] ) + USE SIGNAL ;
    - mod_bit[16] ( PIN mod_bit[16] ) ( u_group1 mod_bit[0] ) + USE SIGNAL ;
    - hrdata[0] ( PIN hrdata[0] ) ( _101_ X ) + USE SIGNAL
      + ROUTED TopMetal1 ( 900000 1250000 ) ( 900000 940000 ) ;
END NETS
END DESIGN
